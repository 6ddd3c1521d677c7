// Channelizer slice: polyphase filter, packed 512-point FFT, reorder and
// real-to-complex split. Every input but the scan ports is registered on entry
// and every output but scan_out comes straight from a register.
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
  // Unread here: test_mode has no use inside the slice, and scan_in is joined when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // Input registers
  logic                 rst_q;
  logic [7:0]           samp_data_q;
  logic                 samp_frame_q;
  logic [16*TAPS-1:0]   win_coef_q;
  logic [8:0]           fft_shift_q;
  logic                 bist_run_q;

  always_ff @(posedge core_clk) begin
    rst_q        <= rst_n;
    samp_data_q  <= samp_data;
    samp_frame_q <= samp_frame;
    win_coef_q   <= win_coef;
    fft_shift_q  <= fft_shift;
    bist_run_q   <= bist_run;
  end

  // Memory BIST: 0 and 1 tap delay, 2 FFT stage 1, 3 FFT stage 2, 4 and 5 reorder banks
  localparam logic [63:0] MASK_32 = 64'h0000_0000_ffff_ffff;
  localparam logic [63:0] MASK_36 = 64'h0000_000f_ffff_ffff;
  localparam logic [63:0] MASK_64 = 64'hffff_ffff_ffff_ffff;

  logic                        bist_active;
  logic [SLICE_MACROS-1:0]     bist_ce;
  logic                        bist_we;
  logic [7:0]                  bist_addr;
  logic [63:0]                 bist_wdata;
  logic [SLICE_MACROS-1:0][63:0] bist_rdata;
  logic [1:0][63:0]            delay_rdata;
  logic [31:0]                 stage1_rdata;
  logic [35:0]                 stage2_rdata;
  logic [1:0][31:0]            bank_rdata;

  dbe_mbist #(
    .MACROS    (SLICE_MACROS),
    .ABITS     (8),
    .DBITS     (64),
    .DATA_MASK ({MASK_32, MASK_32, MASK_36, MASK_32, MASK_64, MASK_64}),
    .HALF_DEPTH(6'b001000)
  ) u_mbist (
    .core_clk(core_clk),
    .rst_n   (rst_q),
    .start   (bist_run_q),
    .active  (bist_active),
    .done    (bist_done),
    .fail    (bist_fail),
    .ce      (bist_ce),
    .we      (bist_we),
    .addr    (bist_addr),
    .wdata   (bist_wdata),
    .rdata   (bist_rdata)
  );

  assign bist_rdata[0] = delay_rdata[0];
  assign bist_rdata[1] = delay_rdata[1];
  assign bist_rdata[2] = {32'd0, stage1_rdata};
  assign bist_rdata[3] = {28'd0, stage2_rdata};
  assign bist_rdata[4] = {32'd0, bank_rdata[0]};
  assign bist_rdata[5] = {32'd0, bank_rdata[1]};

  // Polyphase filter and pack
  logic        filt_valid;
  logic        filt_start;
  logic        filt_odd;
  logic [15:0] filt_data;
  logic        pack_valid;
  logic        pack_first;
  logic        pack_lost;
  logic [15:0] pack_re;
  logic [15:0] pack_im;

  dbe_pfb u_pfb (
    .core_clk  (core_clk),
    .rst_n     (rst_q),
    .samp_data (samp_data_q),
    .samp_frame(samp_frame_q),
    .win_coef  (win_coef_q),
    .filt_valid(filt_valid),
    .filt_start(filt_start),
    .filt_odd  (filt_odd),
    .filt_data (filt_data),
    .bist_sel  (bist_active),
    .bist_ce   (bist_ce[1:0]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(delay_rdata)
  );

  dbe_pack u_pack (
    .core_clk  (core_clk),
    .rst_n     (rst_q),
    .filt_valid(filt_valid),
    .filt_start(filt_start),
    .filt_odd  (filt_odd),
    .filt_data (filt_data),
    .pack_valid(pack_valid),
    .pack_first(pack_first),
    .pack_lost (pack_lost),
    .pack_re   (pack_re),
    .pack_im   (pack_im)
  );

  // FFT; scan_en goes straight to its clock gates, so that they pass the clock in shift
  logic        fft_valid;
  logic        fft_first;
  logic [15:0] fft_re;
  logic [15:0] fft_im;
  logic        fft_sat;

  dbe_fft u_fft (
    .core_clk     (core_clk),
    .rst_n        (rst_q),
    .in_valid     (pack_valid),
    .in_first     (pack_first),
    .in_lost      (pack_lost),
    .in_re        (pack_re),
    .in_im        (pack_im),
    .fft_shift    (fft_shift_q),
    .test_enable  (scan_en),
    .out_valid    (fft_valid),
    .out_first    (fft_first),
    .out_re       (fft_re),
    .out_im       (fft_im),
    .out_sat      (fft_sat),
    .bist_sel     (bist_active),
    .bist_s1_ce   (bist_ce[2]),
    .bist_s1_we   (bist_we),
    .bist_s1_addr (bist_addr),
    .bist_s1_wdata(bist_wdata[31:0]),
    .bist_s1_rdata(stage1_rdata),
    .bist_s2_ce   (bist_ce[3]),
    .bist_s2_we   (bist_we),
    .bist_s2_addr (bist_addr[6:0]),
    .bist_s2_wdata(bist_wdata[35:0]),
    .bist_s2_rdata(stage2_rdata)
  );

  // Reorder and split; the split's output registers are the channel ports
  logic        pair_valid;
  logic [7:0]  pair_index;
  logic [31:0] pair_low;
  logic [31:0] pair_high;
  logic        spectrum_sat;

  dbe_reorder u_reorder (
    .core_clk    (core_clk),
    .rst_n       (rst_q),
    .fft_valid   (fft_valid),
    .fft_first   (fft_first),
    .fft_re      (fft_re),
    .fft_im      (fft_im),
    .fft_sat     (fft_sat),
    .pair_valid  (pair_valid),
    .pair_index  (pair_index),
    .pair_low    (pair_low),
    .pair_high   (pair_high),
    .spectrum_sat(spectrum_sat),
    .bist_sel    (bist_active),
    .bist_ce     (bist_ce[5:4]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[31:0]),
    .bist_rdata  (bank_rdata)
  );

  dbe_split u_split (
    .core_clk    (core_clk),
    .rst_n       (rst_q),
    .pair_valid  (pair_valid),
    .pair_index  (pair_index),
    .pair_low    (pair_low),
    .pair_high   (pair_high),
    .spectrum_sat(spectrum_sat),
    .chan_valid  (chan_valid),
    .chan_first  (chan_first),
    .chan_index  (chan_index),
    .chan_data   (chan_data),
    .chan_ovf    (chan_ovf)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
