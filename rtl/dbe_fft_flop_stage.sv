// Delay-feedback stage of 18-bit words with its delay in flip-flops
module dbe_fft_flop_stage #(
  parameter int DEPTH = 64
) (
  input  logic               half_clk,
  input  logic               combine,
  input  logic               rotate,
  input  logic               shift,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  logic signed [17:0] held_re;
  logic signed [17:0] held_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] diff_re;
  logic signed [17:0] diff_im;

  dbe_fft_delay_line #(
    .DEPTH(DEPTH),
    .WIDTH(36)
  ) u_delay (
    .clk     (half_clk),
    .data_in ({diff_re, diff_im}),
    .data_out({held_re, held_im})
  );

  dbe_fft_butterfly #(
    .IN_WIDTH  (18),
    .WIDTH     (18),
    .BASE_SHIFT(0)
  ) u_butterfly (
    .combine(combine),
    .rotate (rotate),
    .shift  (shift),
    .held_re(held_re),
    .held_im(held_im),
    .new_re (in_re),
    .new_im (in_im),
    .sum_re (sum_re),
    .sum_im (sum_im),
    .diff_re(diff_re),
    .diff_im(diff_im)
  );

  always_ff @(posedge half_clk) begin
    out_re <= sum_re;
    out_im <= sum_im;
  end

endmodule
