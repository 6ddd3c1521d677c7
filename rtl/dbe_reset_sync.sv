// Reset synchronizer: asynchronous assertion into two flip-flops, then two
// plain flip-flops, so the domain's synchronous reset is both asserted and
// released on a clock edge. A reset that reached some registers of a
// handshake a cycle before others could otherwise raise a request with
// cleared data. In test mode the port drives the reset directly.
module dbe_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta_n;
  logic sync_n;
  logic hold1_n;
  logic hold2_n;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Synchronous assert
  always_ff @(posedge clk) begin
    hold1_n <= sync_n;
    hold2_n <= hold1_n;
  end

  assign rst_n = test_mode ? rst_port_n : hold2_n;

endmodule
