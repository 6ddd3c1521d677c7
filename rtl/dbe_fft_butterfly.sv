// Butterfly of one delay-feedback stage, with its rounding and saturation.
// While the first half of a span arrives, the new word goes into the delay and
// the held word, a difference left by the previous span, goes out. In the
// second half the held and new words are added and subtracted, and the sum
// goes out while the difference goes back into the delay.
module dbe_fft_butterfly #(
  parameter int IN_WIDTH   = 18,
  parameter int WIDTH      = 18,
  parameter int BASE_SHIFT = 0
) (
  input  logic                       combine,
  input  logic                       rotate,
  input  logic                       shift,
  input  logic signed [WIDTH-1:0]    held_re,
  input  logic signed [WIDTH-1:0]    held_im,
  input  logic signed [IN_WIDTH-1:0] new_re,
  input  logic signed [IN_WIDTH-1:0] new_im,
  output logic signed [WIDTH-1:0]    sum_re,
  output logic signed [WIDTH-1:0]    sum_im,
  output logic signed [WIDTH-1:0]    diff_re,
  output logic signed [WIDTH-1:0]    diff_im
);

  localparam int SUM_WIDTH = WIDTH + 3;
  localparam logic signed [WIDTH-1:0]     MOST_NEGATIVE = {1'b1, {(WIDTH-1){1'b0}}};
  localparam logic signed [SUM_WIDTH-1:0] UPPER = (SUM_WIDTH'(1) <<< (WIDTH - 1)) - SUM_WIDTH'(1);
  localparam logic signed [SUM_WIDTH-1:0] LOWER = -(SUM_WIDTH'(1) <<< (WIDTH - 1));

  logic signed [WIDTH-1:0]     incoming_re;
  logic signed [WIDTH-1:0]     incoming_im;
  logic signed [SUM_WIDTH-1:0] held_re_wide;
  logic signed [SUM_WIDTH-1:0] held_im_wide;
  logic signed [SUM_WIDTH-1:0] incoming_re_wide;
  logic signed [SUM_WIDTH-1:0] incoming_im_wide;
  logic                        clipped;
  logic signed [SUM_WIDTH-1:0] add_re;
  logic signed [SUM_WIDTH-1:0] add_im;
  logic signed [SUM_WIDTH-1:0] sub_re;
  logic signed [SUM_WIDTH-1:0] sub_im;
  logic                        add_im_carry;
  logic                        sub_im_carry;
  logic [1:0]                  amount;
  logic [SUM_WIDTH-1:0]        bias;
  logic signed [SUM_WIDTH-1:0] sum_re_full;
  logic signed [SUM_WIDTH-1:0] sum_im_full;
  logic signed [SUM_WIDTH-1:0] diff_re_full;
  logic signed [SUM_WIDTH-1:0] diff_im_full;

  function automatic logic signed [WIDTH-1:0] limit(input logic signed [SUM_WIDTH-1:0] value,
                                                    input logic [1:0] bits);
    logic signed [SUM_WIDTH-1:0] shifted;
    shifted = value >>> bits;
    if (shifted > UPPER)
      return UPPER[WIDTH-1:0];
    else if (shifted < LOWER)
      return LOWER[WIDTH-1:0];
    else
      return shifted[WIDTH-1:0];
  endfunction

  assign incoming_re = WIDTH'(new_re);
  assign incoming_im = WIDTH'(new_im);

  assign held_re_wide     = SUM_WIDTH'(held_re);
  assign held_im_wide     = SUM_WIDTH'(held_im);
  assign incoming_re_wide = SUM_WIDTH'(incoming_re);
  assign incoming_im_wide = SUM_WIDTH'(incoming_im);

  // -j times the new word is (im, -re) with -re saturated. Rather than negate
  // first, we add the inverted real part and fold the +1 (or, for the most
  // negative value, the +0 that saturation leaves) into the carry.
  assign clipped      = rotate && incoming_re == MOST_NEGATIVE;
  assign add_re       = rotate ? incoming_im_wide : incoming_re_wide;
  assign sub_re       = ~add_re;
  assign add_im       = rotate ? ~incoming_re_wide : incoming_im_wide;
  assign add_im_carry = rotate && !clipped;
  assign sub_im       = rotate ? incoming_re_wide : ~incoming_im_wide;
  assign sub_im_carry = rotate ? clipped : 1'b1;

  // Round half up: add half of the dropped weight before the shift
  assign amount = 2'(BASE_SHIFT) + {1'b0, shift};
  assign bias   = amount == 2'd0 ? '0 : SUM_WIDTH'(1) << (amount - 2'd1);

  assign sum_re_full  = held_re_wide + add_re + $signed(bias);
  assign sum_im_full  = held_im_wide + add_im + $signed(bias) + SUM_WIDTH'(add_im_carry);
  assign diff_re_full = held_re_wide + sub_re + $signed(bias) + SUM_WIDTH'(1);
  assign diff_im_full = held_im_wide + sub_im + $signed(bias) + SUM_WIDTH'(sub_im_carry);

  assign sum_re  = combine ? limit(sum_re_full, amount) : held_re;
  assign sum_im  = combine ? limit(sum_im_full, amount) : held_im;
  assign diff_re = combine ? limit(diff_re_full, amount) : incoming_re;
  assign diff_im = combine ? limit(diff_im_full, amount) : incoming_im;

endmodule
