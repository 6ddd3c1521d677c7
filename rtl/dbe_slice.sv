// Channelizer slice: polyphase filter, packed 512-point FFT, reorder and
// real-to-complex split. Every input is registered on entry and every output
// comes straight from a register.
module dbe_slice
  import dbe_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  // Samples and coefficients
  input  logic [7:0]             samp_data,
  input  logic                   samp_frame,
  input  logic [16*TAPS-1:0]     win_coef,
  input  logic [8:0]             fft_shift,

  // Channels
  output logic                   chan_valid,
  output logic                   chan_first,
  output logic [8:0]             chan_index,
  output logic [31:0]            chan_data,
  output logic                   chan_ovf,

  // Memory BIST
  input  logic                   bist_run,
  output logic                   bist_done,
  output logic [SLICE_MACROS-1:0] bist_fail,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
