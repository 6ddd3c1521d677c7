// Flip-flop delay of DEPTH words on the half-rate clock
module dbe_fft_delay_line #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] word [DEPTH];

  // Every other word is stored inverted. The library's flip-flops have only
  // an inverted output, so each one then drives the next without an inverter.
  always_ff @(posedge clk) begin
    word[0] <= data_in;
    for (int index = 1; index < DEPTH; index++)
      word[index] <= ~word[index-1];
  end

  assign data_out = DEPTH % 2 == 0 ? ~word[DEPTH-1] : word[DEPTH-1];

endmodule
