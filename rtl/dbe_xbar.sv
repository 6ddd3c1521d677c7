// Crossbar: each combiner input register takes any slice's channel output
module dbe_xbar (
  input  logic              core_clk,
  input  logic [3:0][31:0]  chan_data,
  input  logic [7:0]        xbar,
  output logic [31:0]       s1a,
  output logic [31:0]       s2a,
  output logic [31:0]       s1b,
  output logic [31:0]       s2b
);

  // Only the select may sit on this hop, since it is fixed at one cycle.
  always_ff @(posedge core_clk) begin
    s1a <= chan_data[xbar[1:0]];
    s2a <= chan_data[xbar[3:2]];
    s1b <= chan_data[xbar[5:4]];
    s2b <= chan_data[xbar[7:6]];
  end

endmodule
