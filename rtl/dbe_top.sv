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

  localparam int SLICES = 4;

  // Window macros are 64 bits wide, the weight and accumulation macros 128
  localparam logic [TOP_MACROS*128-1:0] TOP_BIST_MASK = {{8{{128{1'b1}}}}, {TAPS{{64'd0, {64{1'b1}}}}}};

  logic                           core_reset_n;
  logic                           ring_reset_n;
  logic                           slice_rst_n;

  // Slice streams
  logic [SLICES-1:0][7:0]         samp_data;
  logic                           samp_frame;
  logic [16*TAPS-1:0]             win_coef;
  logic [8:0]                     slice_fft_shift;
  logic [SLICES-1:0]              chan_valid;
  logic [SLICES-1:0]              chan_first;
  logic [SLICES-1:0][8:0]         chan_index;
  logic [SLICES-1:0][31:0]        chan_data;
  logic [SLICES-1:0]              chan_ovf;

  // Configuration and status
  logic [7:0]                     xbar;
  logic [8:0]                     fft_shift;
  logic                           fft_shift_written;
  logic [4:0]                     acc_shift;
  logic [15:0]                    acc_count;
  logic [1:0]                     noise_sel;
  logic                           acc_start;
  logic                           swap_req;
  logic                           acc_running;
  logic                           acc_done;
  logic [15:0]                    acc_accepted;
  logic                           swap_pending;
  logic                           active_bank;
  logic [7:0]                     realign_count;
  logic [3:0]                     invalid_left;
  logic [11:0]                    flag_set;

  // Host path
  logic                           host_req;
  logic [6:0]                     host_command;
  logic [15:0]                    host_addr;
  logic [31:0]                    host_wdata;
  logic                           host_ack;
  logic [1:0]                     host_status;
  logic [31:0]                    host_rdata;
  logic                           access_valid;
  logic [6:0]                     access_command;
  logic [15:0]                    access_addr;
  logic [31:0]                    access_wdata;
  logic                           access_done;
  logic [1:0]                     access_status;
  logic [31:0]                    access_rdata;
  logic                           mem_req;
  logic                           mem_we;
  logic [1:0]                     mem_class;
  logic [10:0]                    mem_addr;
  logic [1:0]                     mem_word;
  logic [127:0]                   mem_wdata;
  logic                           mem_ack;
  logic [31:0]                    mem_rdata;

  // Memory BIST
  logic                           tap_start;
  logic [ALL_MACROS+4:0]          tap_status;
  logic                           bist_start;
  logic                           bist_running;
  logic                           bist_active;
  logic [TOP_MACROS-1:0]          bist_ce;
  logic                           bist_we;
  logic [7:0]                     bist_addr;
  logic [127:0]                   bist_wdata;
  logic [TOP_MACROS-1:0][127:0]   bist_rdata;
  logic                           top_bist_done;
  logic [TOP_MACROS-1:0]          top_bist_fail;
  logic [SLICES-1:0]              slice_bist_done;
  logic [SLICES-1:0][SLICE_MACROS-1:0] slice_bist_fail;

  // Slice chains, joined to the top's when the chains are stitched
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] unused_slice_scan_out;

  // Resets
  dbe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_port_n(core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  dbe_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_port_n(ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  // Slice reset, one register after the core's
  always_ff @(posedge core_clk) begin
    slice_rst_n <= core_reset_n;
  end

  // Channelizer slices
  dbe_slice u_slice0 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n),
    .samp_data (samp_data[0]),
    .samp_frame(samp_frame),
    .win_coef  (win_coef),
    .fft_shift (slice_fft_shift),
    .chan_valid(chan_valid[0]),
    .chan_first(chan_first[0]),
    .chan_index(chan_index[0]),
    .chan_data (chan_data[0]),
    .chan_ovf  (chan_ovf[0]),
    .bist_run  (bist_start),
    .bist_done (slice_bist_done[0]),
    .bist_fail (slice_bist_fail[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:0]),
    .scan_out  (unused_slice_scan_out[0])
  );

  dbe_slice u_slice1 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n),
    .samp_data (samp_data[1]),
    .samp_frame(samp_frame),
    .win_coef  (win_coef),
    .fft_shift (slice_fft_shift),
    .chan_valid(chan_valid[1]),
    .chan_first(chan_first[1]),
    .chan_index(chan_index[1]),
    .chan_data (chan_data[1]),
    .chan_ovf  (chan_ovf[1]),
    .bist_run  (bist_start),
    .bist_done (slice_bist_done[1]),
    .bist_fail (slice_bist_fail[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:12]),
    .scan_out  (unused_slice_scan_out[1])
  );

  dbe_slice u_slice2 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n),
    .samp_data (samp_data[2]),
    .samp_frame(samp_frame),
    .win_coef  (win_coef),
    .fft_shift (slice_fft_shift),
    .chan_valid(chan_valid[2]),
    .chan_first(chan_first[2]),
    .chan_index(chan_index[2]),
    .chan_data (chan_data[2]),
    .chan_ovf  (chan_ovf[2]),
    .bist_run  (bist_start),
    .bist_done (slice_bist_done[2]),
    .bist_fail (slice_bist_fail[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[35:24]),
    .scan_out  (unused_slice_scan_out[2])
  );

  dbe_slice u_slice3 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n),
    .samp_data (samp_data[3]),
    .samp_frame(samp_frame),
    .win_coef  (win_coef),
    .fft_shift (slice_fft_shift),
    .chan_valid(chan_valid[3]),
    .chan_first(chan_first[3]),
    .chan_index(chan_index[3]),
    .chan_data (chan_data[3]),
    .chan_ovf  (chan_ovf[3]),
    .bist_run  (bist_start),
    .bist_done (slice_bist_done[3]),
    .bist_fail (slice_bist_fail[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[47:36]),
    .scan_out  (unused_slice_scan_out[3])
  );

  // Top datapath
  dbe_datapath u_datapath (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .adc_data         ({adc3_data, adc2_data, adc1_data, adc0_data}),
    .flag_frame_in    (flag_frame_in),
    .flag_noise_in    (flag_noise_in),
    .samp_data        (samp_data),
    .samp_frame       (samp_frame),
    .win_coef         (win_coef),
    .slice_fft_shift  (slice_fft_shift),
    .chan_valid       (chan_valid),
    .chan_first       (chan_first),
    .chan_index       (chan_index),
    .chan_data        (chan_data),
    .chan_ovf         (chan_ovf),
    .sb_a_usb         (sb_a_usb),
    .sb_a_lsb         (sb_a_lsb),
    .sb_b_usb         (sb_b_usb),
    .sb_b_lsb         (sb_b_lsb),
    .sb_valid         (sb_valid),
    .sb_chan          (sb_chan),
    .flag_frame_out   (flag_frame_out),
    .flag_noise_out   (flag_noise_out),
    .xbar             (xbar),
    .fft_shift        (fft_shift),
    .fft_shift_written(fft_shift_written),
    .acc_shift        (acc_shift),
    .acc_count        (acc_count),
    .noise_sel        (noise_sel),
    .acc_start        (acc_start),
    .swap_req         (swap_req),
    .acc_running      (acc_running),
    .acc_done         (acc_done),
    .acc_accepted     (acc_accepted),
    .swap_pending     (swap_pending),
    .active_bank      (active_bank),
    .realign_count    (realign_count),
    .invalid_left     (invalid_left),
    .flag_set         (flag_set),
    .mem_req          (mem_req),
    .mem_we           (mem_we),
    .mem_class        (mem_class),
    .mem_addr         (mem_addr),
    .mem_word         (mem_word),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_rdata       (bist_rdata)
  );

  // Register ring and control registers
  // The node watches the core reset after its synchronizer, as the core
  // logic sees it, so the port never feeds both asynchronous and
  // synchronous flip-flops.
  dbe_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_reset_n),
    .core_rst_port_n(core_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .host_req       (host_req),
    .host_command   (host_command),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_status    (host_status),
    .host_rdata     (host_rdata)
  );

  dbe_host_bridge u_host_bridge (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .host_req      (host_req),
    .host_command  (host_command),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_status   (host_status),
    .host_rdata    (host_rdata),
    .access_valid  (access_valid),
    .access_command(access_command),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_status (access_status),
    .access_rdata  (access_rdata)
  );

  dbe_host_regs u_host_regs (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .access_valid     (access_valid),
    .access_command   (access_command),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_status    (access_status),
    .access_rdata     (access_rdata),
    .bist_running     (bist_running),
    .xbar             (xbar),
    .fft_shift        (fft_shift),
    .fft_shift_written(fft_shift_written),
    .acc_shift        (acc_shift),
    .acc_count        (acc_count),
    .noise_sel        (noise_sel),
    .acc_start        (acc_start),
    .swap_req         (swap_req),
    .acc_running      (acc_running),
    .acc_done         (acc_done),
    .acc_accepted     (acc_accepted),
    .swap_pending     (swap_pending),
    .active_bank      (active_bank),
    .realign_count    (realign_count),
    .invalid_left     (invalid_left),
    .flag_set         (flag_set),
    .mem_req          (mem_req),
    .mem_we           (mem_we),
    .mem_class        (mem_class),
    .mem_addr         (mem_addr),
    .mem_word         (mem_word),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata)
  );

  // TAP and memory BIST
  dbe_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .mbist_start (tap_start),
    .mbist_status(tap_status)
  );

  dbe_mbist_ctrl u_mbist_ctrl (
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_start   (tap_start),
    .tap_status  (tap_status),
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .bist_start  (bist_start),
    .bist_running(bist_running),
    .bist_done   ({slice_bist_done, top_bist_done}),
    .bist_fail   ({slice_bist_fail, top_bist_fail})
  );

  dbe_mbist #(
    .MACROS   (TOP_MACROS),
    .ABITS    (8),
    .DBITS    (128),
    .DATA_MASK(TOP_BIST_MASK)
  ) u_mbist (
    .core_clk(core_clk),
    .rst_n   (core_reset_n),
    .start   (bist_start),
    .active  (bist_active),
    .done    (top_bist_done),
    .fail    (top_bist_fail),
    .ce      (bist_ce),
    .we      (bist_we),
    .addr    (bist_addr),
    .wdata   (bist_wdata),
    .rdata   (bist_rdata)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
