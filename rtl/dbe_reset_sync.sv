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

  // Test-mode bypass. The multiplexer is built from kit cells so that
  // synthesis cannot fold it into a form where the port still reaches the
  // output in functional mode (a redundant consensus term), which would make
  // the raw reset an unsynchronized input of the whole domain.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_port_n),
    .B1(functional),
    .B2(hold2_n),
    .Y (rst_n)
  );

endmodule
