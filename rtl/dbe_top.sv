// Aoede-DBE top level: four channelizer slices, crossbar, sideband combiners,
// power accumulators, register ring node, TAP and memory BIST.
module dbe_top
  import dbe_pkg::*;
(
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Samples and flags
  input  logic [7:0]  adc0_data,
  input  logic [7:0]  adc1_data,
  input  logic [7:0]  adc2_data,
  input  logic [7:0]  adc3_data,
  input  logic        flag_frame_in,
  input  logic        flag_noise_in,

  // Sidebands
  output logic [31:0] sb_a_usb,
  output logic [31:0] sb_a_lsb,
  output logic [31:0] sb_b_usb,
  output logic [31:0] sb_b_lsb,
  output logic        sb_valid,
  output logic [8:0]  sb_chan,
  output logic        flag_frame_out,
  output logic [1:0]  flag_noise_out,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
