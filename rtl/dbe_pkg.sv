// Sizes shared by the slice and the top
package dbe_pkg;

  // Filter taps: planned 4, 3 to 5 allowed
  localparam int TAPS = 3;

  // Frame and spectrum
  localparam int FRAME_LEN = 1024;
  localparam int FFT_LEN = 512;
  localparam int PAIRS = 256;

  // Spectra marked invalid after a realignment, reset, BIST run or reconfiguration
  localparam int INVALID_SPECTRA = TAPS + 2;

  // Slice ports
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int SLICE_MACROS = 6;

  // Top ports
  localparam int TOP_SCAN_CHAINS = 48;
  localparam int TOP_MACROS = 8 + TAPS;
  localparam int ALL_MACROS = 4 * SLICE_MACROS + TOP_MACROS;

  // Cycles from samp_frame at a slice input to chan_first of that frame's spectrum at its output
  localparam int SLICE_LATENCY = 1586;

  // Cycles from the first sample of a frame at the adc ports to channel 0 of its spectrum on sb_*
  localparam int TOP_LATENCY = SLICE_LATENCY + 9;

  // Host memory classes on the datapath's access port
  localparam logic [1:0] MEM_WINDOW = 2'd0;
  localparam logic [1:0] MEM_WEIGHT = 2'd1;
  localparam logic [1:0] MEM_ACCUM  = 2'd2;

endpackage
