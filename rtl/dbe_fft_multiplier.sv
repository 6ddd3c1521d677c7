// 18 x 15-bit multiplier in two stages: two 9 x 15-bit partial products, then their sum
module dbe_fft_multiplier (
  input  logic               clk,
  input  logic signed [17:0] sample,
  input  logic [14:0]        factor,
  output logic signed [31:0] product
);

  logic signed [23:0] upper_q;
  logic [23:0]        lower_q;

  always_ff @(posedge clk) begin
    upper_q <= 24'($signed(sample[17:9]) * $signed({1'b0, factor}));
    lower_q <= sample[8:0] * factor;
  end

  // Twiddle magnitudes never exceed 2^14, so the product fits in 32 bits
  always_ff @(posedge clk)
    product <= 32'((34'(upper_q) <<< 9) + 34'($signed({1'b0, lower_q})));

endmodule
