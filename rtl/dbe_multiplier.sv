// Signed 16 x 16 multiplier over two stages: two 16 x 8 partial products, then their sum
module dbe_multiplier (
  input  logic               core_clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [23:0] high_q;
  logic signed [23:0] low_q;

  // Partial products
  // The low byte is unsigned, and |a| * 255 still fits in 24 bits.
  always_ff @(posedge core_clk) begin
    high_q <= a * $signed(b[15:8]);
    low_q  <= 24'(a * $signed({1'b0, b[7:0]}));
  end

  // Sum
  always_ff @(posedge core_clk) begin
    product <= {high_q, 8'd0} + 32'(low_q);
  end

endmodule
