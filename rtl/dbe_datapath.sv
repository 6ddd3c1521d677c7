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
  output logic [11:0]              flag_set,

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

  logic                    invalidate;
  logic                    cut;
  logic [9:0]              position;
  logic                    frame_ended;
  logic                    ended_invalid;
  logic [1:0]              ended_tag;
  logic [3:0]              invalid_ahead;
  logic [3:0]              slice_saturated;
  logic [3:0]              slice_misaligned;
  logic [1:0]              combiner_saturated;
  logic [1:0]              accumulator_saturated;

  logic [31:0]             s1a;
  logic [31:0]             s2a;
  logic [31:0]             s1b;
  logic [31:0]             s2b;

  logic                    weight_read;
  logic [7:0]              weight_pair;
  logic                    read_bank;
  logic                    operand_load;
  logic                    operand_second;
  logic                    boundary;
  logic                    boundary_valid;
  logic [1:0]              boundary_tag;
  logic                    out_channel;
  logic [7:0]              out_pair;
  logic                    out_second;
  logic                    out_last;

  logic [4:0]              shift;
  logic [1:0]              read_issue;
  logic [7:0]              read_pair;
  logic [1:0]              write_issue;
  logic [7:0]              write_pair;
  logic                    write_first;

  logic                    host_we;
  logic [10:0]             host_addr;
  logic [1:0]              host_word;
  logic                    host_bank;
  logic                    window_req;
  logic [1:0]              weight_req;
  logic [1:0]              accum_req;
  logic                    window_issue;
  logic [1:0]              weight_issue;
  logic [1:0]              accum_issue;
  logic [31:0]             window_rdata;
  logic [1:0][31:0]        weight_rdata;
  logic [1:0][31:0]        accum_rdata;
  logic                    window_load;
  logic [127:0]            weight_wdata;

  logic [TAPS-1:0][63:0]   window_bist_rdata;
  logic [1:0][1:0][127:0]  weight_bist_rdata;
  logic [1:0][1:0][127:0]  accum_bist_rdata;

  // Input side, west column
  dbe_frame_ctrl u_frame_ctrl (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .adc_data         (adc_data),
    .flag_frame_in    (flag_frame_in),
    .flag_noise_in    (flag_noise_in),
    .samp_data        (samp_data),
    .samp_frame       (samp_frame),
    .fft_shift        (fft_shift),
    .slice_fft_shift  (slice_fft_shift),
    .fft_shift_written(fft_shift_written),
    .window_commit    (window_issue && host_we),
    .bist_active      (bist_active),
    .invalidate       (invalidate),
    .cut              (cut),
    .position         (position),
    .frame_ended      (frame_ended),
    .ended_invalid    (ended_invalid),
    .ended_tag        (ended_tag),
    .realign_count    (realign_count),
    .invalid_ahead    (invalid_ahead)
  );

  dbe_window u_window (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .position  (position),
    .win_coef  (win_coef),
    .host_load (window_load),
    .host_wdata(mem_wdata[63:0]),
    .host_req  (window_req),
    .host_we   (host_we),
    .host_tap  (host_addr[10:8]),
    .host_word (host_addr[7:0]),
    .host_half (host_word[0]),
    .host_issue(window_issue),
    .host_rdata(window_rdata),
    .bist_sel  (bist_active),
    .bist_ce   (bist_ce[TAPS-1:0]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata[63:0]),
    .bist_rdata(window_bist_rdata)
  );

  // Spectrum timing and tags
  dbe_spectrum_ctrl u_spectrum_ctrl (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .samp_frame      (samp_frame),
    .frame_ended     (frame_ended),
    .ended_invalid   (ended_invalid),
    .ended_tag       (ended_tag),
    .invalidate      (invalidate),
    .cut             (cut),
    .invalid_ahead   (invalid_ahead),
    .invalid_left    (invalid_left),
    .chan_valid      (chan_valid),
    .chan_first      (chan_first),
    .chan_index      (chan_index),
    .chan_ovf        (chan_ovf),
    .bist_active     (bist_active),
    .slice_saturated (slice_saturated),
    .slice_misaligned(slice_misaligned),
    .weight_read     (weight_read),
    .weight_pair     (weight_pair),
    .read_bank       (read_bank),
    .operand_load    (operand_load),
    .operand_second  (operand_second),
    .swap_req        (swap_req),
    .swap_pending    (swap_pending),
    .active_bank     (active_bank),
    .sb_valid        (sb_valid),
    .sb_chan         (sb_chan),
    .flag_frame_out  (flag_frame_out),
    .flag_noise_out  (flag_noise_out),
    .boundary        (boundary),
    .boundary_valid  (boundary_valid),
    .boundary_tag    (boundary_tag),
    .out_channel     (out_channel),
    .out_pair        (out_pair),
    .out_second      (out_second),
    .out_last        (out_last)
  );

  // Crossbar and combiners, east region
  dbe_xbar u_xbar (
    .core_clk (core_clk),
    .chan_data(chan_data),
    .xbar     (xbar),
    .s1a      (s1a),
    .s2a      (s2a),
    .s1b      (s1b),
    .s2b      (s2b)
  );

  dbe_combiner u_combiner_a (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .s1            (s1a),
    .s2            (s2a),
    .weight_read   (weight_read),
    .weight_pair   (weight_pair),
    .read_bank     (read_bank),
    .operand_load  (operand_load),
    .operand_second(operand_second),
    .usb           (sb_a_usb),
    .lsb           (sb_a_lsb),
    .saturated     (combiner_saturated[0]),
    .host_wdata    (weight_wdata),
    .host_req      (weight_req[0]),
    .host_we       (host_we),
    .host_bank     (host_bank),
    .host_pair     (host_addr[7:0]),
    .host_word     (host_word),
    .host_issue    (weight_issue[0]),
    .host_rdata    (weight_rdata[0]),
    .bist_sel      (bist_active),
    .bist_ce       (bist_ce[TAPS+1:TAPS]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (weight_bist_rdata[0])
  );

  dbe_combiner u_combiner_b (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .s1            (s1b),
    .s2            (s2b),
    .weight_read   (weight_read),
    .weight_pair   (weight_pair),
    .read_bank     (read_bank),
    .operand_load  (operand_load),
    .operand_second(operand_second),
    .usb           (sb_b_usb),
    .lsb           (sb_b_lsb),
    .saturated     (combiner_saturated[1]),
    .host_wdata    (weight_wdata),
    .host_req      (weight_req[1]),
    .host_we       (host_we),
    .host_bank     (host_bank),
    .host_pair     (host_addr[7:0]),
    .host_word     (host_word),
    .host_issue    (weight_issue[1]),
    .host_rdata    (weight_rdata[1]),
    .bist_sel      (bist_active),
    .bist_ce       (bist_ce[TAPS+3:TAPS+2]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (weight_bist_rdata[1])
  );

  // Integration and accumulators
  dbe_integration u_integration (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .boundary      (boundary),
    .boundary_valid(boundary_valid),
    .boundary_tag  (boundary_tag),
    .sb_valid      (sb_valid),
    .cut           (cut),
    .out_pair      (out_pair),
    .out_second    (out_second),
    .out_last      (out_last),
    .acc_shift     (acc_shift),
    .acc_count     (acc_count),
    .noise_sel     (noise_sel),
    .acc_start     (acc_start),
    .acc_running   (acc_running),
    .acc_done      (acc_done),
    .acc_accepted  (acc_accepted),
    .shift         (shift),
    .read_issue    (read_issue),
    .read_pair     (read_pair),
    .write_issue   (write_issue),
    .write_pair    (write_pair),
    .write_first   (write_first)
  );

  dbe_accumulator u_accumulator_usb (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .a           (sb_a_usb),
    .b           (sb_b_usb),
    .operand_load(out_channel),
    .shift       (shift),
    .read_issue  (read_issue),
    .read_pair   (read_pair),
    .write_issue (write_issue),
    .write_pair  (write_pair),
    .write_first (write_first),
    .saturated   (accumulator_saturated[0]),
    .host_req    (accum_req[0]),
    .host_second (host_addr[8]),
    .host_pair   (host_addr[7:0]),
    .host_word   (host_word),
    .host_issue  (accum_issue[0]),
    .host_rdata  (accum_rdata[0]),
    .bist_sel    (bist_active),
    .bist_ce     (bist_ce[TAPS+5:TAPS+4]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (accum_bist_rdata[0])
  );

  dbe_accumulator u_accumulator_lsb (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .a           (sb_a_lsb),
    .b           (sb_b_lsb),
    .operand_load(out_channel),
    .shift       (shift),
    .read_issue  (read_issue),
    .read_pair   (read_pair),
    .write_issue (write_issue),
    .write_pair  (write_pair),
    .write_first (write_first),
    .saturated   (accumulator_saturated[1]),
    .host_req    (accum_req[1]),
    .host_second (host_addr[8]),
    .host_pair   (host_addr[7:0]),
    .host_word   (host_word),
    .host_issue  (accum_issue[1]),
    .host_rdata  (accum_rdata[1]),
    .bist_sel    (bist_active),
    .bist_ce     (bist_ce[TAPS+7:TAPS+6]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (accum_bist_rdata[1])
  );

  // FLAGS events
  // A combiner's bit counts only for a channel that leaves valid.
  assign flag_set = {slice_misaligned,
                     accumulator_saturated,
                     sb_valid ? combiner_saturated : 2'b00,
                     slice_saturated};

  // Host access
  // Write data goes to the macros' write registers with the request.
  assign window_load = mem_req && (mem_class == MEM_WINDOW);

  dbe_host_port u_host_port (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .mem_req     (mem_req),
    .mem_we      (mem_we),
    .mem_class   (mem_class),
    .mem_addr    (mem_addr),
    .mem_word    (mem_word),
    .mem_wdata   (mem_wdata),
    .mem_ack     (mem_ack),
    .mem_rdata   (mem_rdata),
    .active_bank (active_bank),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_word   (host_word),
    .host_bank   (host_bank),
    .weight_wdata(weight_wdata),
    .window_req  (window_req),
    .weight_req  (weight_req),
    .accum_req   (accum_req),
    .window_issue(window_issue),
    .weight_issue(weight_issue),
    .accum_issue (accum_issue),
    .window_rdata(window_rdata),
    .weight_rdata(weight_rdata),
    .accum_rdata (accum_rdata)
  );

  // BIST read data in macro order
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_bist_window
    assign bist_rdata[tap] = {64'd0, window_bist_rdata[tap]};
  end

  assign bist_rdata[TAPS+0] = weight_bist_rdata[0][0];
  assign bist_rdata[TAPS+1] = weight_bist_rdata[0][1];
  assign bist_rdata[TAPS+2] = weight_bist_rdata[1][0];
  assign bist_rdata[TAPS+3] = weight_bist_rdata[1][1];
  assign bist_rdata[TAPS+4] = accum_bist_rdata[0][0];
  assign bist_rdata[TAPS+5] = accum_bist_rdata[0][1];
  assign bist_rdata[TAPS+6] = accum_bist_rdata[1][0];
  assign bist_rdata[TAPS+7] = accum_bist_rdata[1][1];

endmodule
