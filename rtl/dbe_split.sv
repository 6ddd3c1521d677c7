// Real-to-complex split: from Z[k] and Z[512-k] it forms A = Z[k] + conj(Z[512-k]), B = Z[k] - conj(Z[512-k])
// and D = W_1024^k B, then X[k] = rnd(2^14 A - jD) and X[512-k] = conj(rnd(2^14 A + jD)), one channel every
// other cycle. A pair takes 4 cycles, in which two real multipliers form wr*Br, |wi|*Bi and then wr*Bi, |wi|*Br,
// each as two 16x9 partial products added a cycle later. The ROM holds twiddle magnitudes, since for k below 256
// the real part is never negative and the imaginary part never positive. Pair 0 gives DC and Nyquist as
// channel 0, and channel 256.
module dbe_split (
  input  logic        core_clk,
  input  logic        rst_n,

  // From the reorder, held for 4 cycles from pair_valid
  input  logic        pair_valid,
  input  logic [7:0]  pair_index,
  input  logic [31:0] pair_low,
  input  logic [31:0] pair_high,
  input  logic        spectrum_sat,

  // Channels
  output logic        chan_valid,
  output logic        chan_first,
  output logic [8:0]  chan_index,
  output logic [31:0] chan_data,
  output logic        chan_ovf
);

  // Cycle within the pair: slot[i] is 1 in the i-th cycle after pair_valid
  logic [7:1] slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= {slot[6:1], pair_valid};
    end
  end

  logic signed [15:0] low_re;
  logic signed [15:0] low_im;
  logic signed [15:0] high_re;
  logic signed [15:0] high_im;
  logic [7:0]         bin;

  assign low_re  = pair_low[31:16];
  assign low_im  = pair_low[15:0];
  assign high_re = pair_high[31:16];
  assign high_im = pair_high[15:0];
  assign bin     = {pair_index[6:0], pair_index[7]};

  // Multiplier operands: Br and Bi, swapped in the second cycle
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic [14:0]        rom_re;
  logic [14:0]        rom_im;
  logic [14:0]        twiddle_re;
  logic [14:0]        twiddle_im;

  assign b_re  = 17'(low_re) - 17'(high_re);
  assign b_im  = 17'(low_im) + 17'(high_im);

  dbe_split_twiddle_rom u_rom (
    .index     (bin),
    .twiddle_re(rom_re),
    .twiddle_im(rom_im)
  );

  always_ff @(posedge core_clk) begin
    operand_a  <= pair_valid ? b_re : b_im;
    operand_b  <= pair_valid ? b_im : b_re;
    twiddle_re <= rom_re;
    twiddle_im <= rom_im;
  end

  // Partial products, then full products
  logic signed [24:0] upper_a;
  logic signed [23:0] lower_a;
  logic signed [24:0] upper_b;
  logic signed [23:0] lower_b;
  logic signed [32:0] product_a;
  logic signed [32:0] product_b;

  always_ff @(posedge core_clk) begin
    upper_a   <= $signed({1'b0, twiddle_re}) * $signed(operand_a[16:8]);
    lower_a   <= $signed({1'b0, twiddle_re}) * $signed({1'b0, operand_a[7:0]});
    upper_b   <= $signed({1'b0, twiddle_im}) * $signed(operand_b[16:8]);
    lower_b   <= $signed({1'b0, twiddle_im}) * $signed({1'b0, operand_b[7:0]});
    product_a <= {upper_a, 8'd0} + 33'(lower_a);
    product_b <= {upper_b, 8'd0} + 33'(lower_b);
  end

  // D = W B with wi = -|wi|: imaginary part from the first product pair, real part from the second
  logic signed [33:0] twisted_im;
  logic signed [33:0] twisted_re;

  always_ff @(posedge core_clk) begin
    if (slot[3]) begin
      twisted_im <= 34'(product_a) + 34'(product_b);
    end
    if (slot[4]) begin
      twisted_re <= 34'(product_a) - 34'(product_b);
    end
  end

  // A with the rounding half folded in, and the pair 0 channels
  logic signed [16:0] half_re;
  logic signed [17:0] half_im;
  logic signed [17:0] half_neg_im;
  logic signed [16:0] dc_sum;
  logic signed [16:0] dc_diff;
  logic [31:0]        dc_word;
  logic               dc_sat;
  logic [31:0]        mid_word;
  logic               mid_sat;
  logic [8:0]         out_bin;
  logic               out_zero;
  logic               out_last;

  assign dc_sum  = 17'(low_re) + 17'(low_im);
  assign dc_diff = 17'(low_re) - 17'(low_im);

  always_ff @(posedge core_clk) begin
    if (slot[3]) begin
      half_re     <= 17'(low_re) + 17'(high_re) + 17'sd1;
      half_im     <= 18'(low_im) - 18'(high_im) + 18'sd1;
      half_neg_im <= 18'(high_im) - 18'(low_im) + 18'sd1;
      dc_word     <= {saturate(dc_sum), saturate(dc_diff)};
      dc_sat      <= clips(dc_sum) || clips(dc_diff);
      mid_word    <= {high_re, (high_im == -16'sd32768) ? 16'sd32767 : -high_im};
      mid_sat     <= (high_im == -16'sd32768);
      out_bin     <= {1'b0, bin};
      out_zero    <= (pair_index == 8'd0);
      out_last    <= (pair_index == 8'd255);
    end
  end

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic clips(input logic signed [16:0] value);
    return (value > 17'sd32767) || (value < -17'sd32768);
  endfunction

  // Final sums: channel k in slot 5, channel 512 - k in slot 7, which negates the imaginary part
  logic               second;
  logic signed [34:0] base_re;
  logic signed [34:0] base_im;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic signed [19:0] scaled_re;
  logic signed [19:0] scaled_im;
  logic signed [19:0] low_limit_im;
  logic [15:0]        out_re;
  logic [15:0]        out_im;
  logic               clip_re;
  logic               clip_im;

  assign second = slot[7];

  assign base_re    = {{4{half_re[16]}}, half_re, 14'd0};
  assign base_im    = second ? {{3{half_neg_im[17]}}, half_neg_im, 14'd0} : {{3{half_im[17]}}, half_im, 14'd0};
  assign sum_re     = base_re + (second ? ~35'(twisted_re) : 35'(twisted_re)) + 35'(second);
  assign sum_im     = base_im + ~35'(twisted_im) + 35'(!second);
  assign scaled_re  = 20'(sum_re >>> 15);
  assign scaled_im  = 20'(sum_im >>> 15);

  // Negating a saturated part leaves -32767 as the lowest value of channel 512 - k
  assign low_limit_im = second ? -20'sd32767 : -20'sd32768;

  always_comb begin
    clip_re = 1'b1;
    if (scaled_re > 20'sd32767) begin
      out_re = 16'h7fff;
    end else if (scaled_re < -20'sd32768) begin
      out_re = 16'h8000;
    end else begin
      out_re  = scaled_re[15:0];
      clip_re = 1'b0;
    end
  end

  always_comb begin
    clip_im = 1'b1;
    if (scaled_im > 20'sd32767) begin
      out_im = 16'h7fff;
    end else if (scaled_im < low_limit_im) begin
      out_im = low_limit_im[15:0];
    end else begin
      out_im  = scaled_im[15:0];
      clip_im = 1'b0;
    end
  end

  // Output registers
  logic channel_now;
  logic channel_sat;
  logic sat_seen;

  assign channel_now = slot[5] || slot[7];
  assign channel_sat = out_zero ? (second ? mid_sat : dc_sat) : (clip_re || clip_im);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chan_valid <= 1'b0;
      chan_first <= 1'b0;
      chan_ovf   <= 1'b0;
      sat_seen   <= 1'b0;
    end else begin
      chan_valid <= channel_now;
      chan_first <= slot[5] && out_zero;
      chan_ovf   <= second && out_last && (sat_seen || channel_sat || spectrum_sat);
      if (channel_now) begin
        sat_seen <= (sat_seen && !(slot[5] && out_zero)) || channel_sat;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (channel_now) begin
      chan_index <= second ? (out_zero ? 9'd256 : 9'd0 - out_bin) : out_bin;
      if (out_zero) begin
        chan_data <= second ? mid_word : dc_word;
      end else begin
        chan_data <= {out_re, out_im};
      end
    end
  end

endmodule
