// Behaviour of the kit cells that the RTL instantiates, for simulating the RTL
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule

module AO22x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule
