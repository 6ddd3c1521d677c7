// Signed 16-bit squarer over two stages
module dbe_squarer (
  input  logic               core_clk,
  input  logic signed [15:0] a,
  output logic        [31:0] square
);

  logic signed [7:0]  high;
  logic        [7:0]  low;
  logic        [14:0] high_q;
  logic        [15:0] low_q;
  logic signed [15:0] cross_q;

  // Partial products
  // a^2 = high^2 * 2^16 + high * low * 2^9 + low^2. The first and last terms do
  // not overlap, so the second stage is a single two-operand add.
  // high^2 is at most 2^14 and |high * low| below 2^15.
  assign high = a[15:8];
  assign low  = a[7:0];

  always_ff @(posedge core_clk) begin
    high_q  <= 15'(high * high);
    low_q   <= low * low;
    cross_q <= 16'(high * $signed({1'b0, low}));
  end

  // Sum
  always_ff @(posedge core_clk) begin
    square <= {1'b0, high_q, low_q} + 32'($signed({cross_q, 9'd0}));
  end

endmodule
