// Top datapath: input registers and frame counter, window store and
// broadcast, crossbar, combiners with their weight banks, accumulators with
// noise gating, and the sideband output registers. It owns the top's 8 + TAPS
// macros and serves the host's accesses to them in free cycles.
module dbe_datapath
  import dbe_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,

  // Sample and flag ports
  input  logic [3:0][7:0]          adc_data,
  input  logic                     flag_frame_in,
  input  logic                     flag_noise_in,

  // To the slices
  output logic [3:0][7:0]          samp_data,
  output logic                     samp_frame,
  output logic [16*TAPS-1:0]       win_coef,
  output logic [8:0]               slice_fft_shift,

  // From the slices
  input  logic [3:0]               chan_valid,
  input  logic [3:0]               chan_first,
  input  logic [3:0][8:0]          chan_index,
  input  logic [3:0][31:0]         chan_data,
  input  logic [3:0]               chan_ovf,

  // Sideband ports
  output logic [31:0]              sb_a_usb,
  output logic [31:0]              sb_a_lsb,
  output logic [31:0]              sb_b_usb,
  output logic [31:0]              sb_b_lsb,
  output logic                     sb_valid,
  output logic [8:0]               sb_chan,
  output logic                     flag_frame_out,
  output logic [1:0]               flag_noise_out,

  // Configuration from the control registers
  input  logic [7:0]               xbar,
  input  logic [8:0]               fft_shift,
  input  logic                     fft_shift_written,
  input  logic [4:0]               acc_shift,
  input  logic [15:0]              acc_count,
  input  logic [1:0]               noise_sel,
  input  logic                     acc_start,
  input  logic                     swap_req,

  // Status to the control registers
  output logic                     acc_running,
  output logic                     acc_done,
  output logic [15:0]              acc_accepted,
  output logic                     swap_pending,
  output logic                     active_bank,
  output logic [7:0]               realign_count,
  output logic [3:0]               invalid_left,

  // Host access to the top's memories
  input  logic                     mem_req,
  input  logic                     mem_we,
  input  logic [1:0]               mem_class,
  input  logic [10:0]              mem_addr,
  input  logic [1:0]               mem_word,
  input  logic [127:0]             mem_wdata,
  output logic                     mem_ack,
  output logic [31:0]              mem_rdata,

  // Memory BIST
  input  logic                     bist_active,
  input  logic [TOP_MACROS-1:0]    bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic [127:0]             bist_wdata,
  output logic [TOP_MACROS-1:0][127:0] bist_rdata
);

endmodule
