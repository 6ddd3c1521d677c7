// Top mutant 25 against the original frame and spectrum control, for every
// alignment of a BIST run's end to the frame
module frame25_tb;
  import dbe_pkg::*;

  localparam int RUN_CYCLES = 3000;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_original = 1'b0;
  logic bist_mutant = 1'b0;

  always #0.4444ns core_clk = ~core_clk;

  // What the top shows of the control: the output flags and the count of
  // invalid spectra to come in STATUS
  typedef struct packed {
    logic       sb_valid;
    logic [8:0] sb_chan;
    logic       flag_frame_out;
    logic [1:0] flag_noise_out;
    logic [3:0] invalid_left;
  } view_t;

  // One copy of the frame and spectrum control
  typedef struct packed {
    logic       samp_frame;
    logic       invalidate;
    logic       cut;
    logic       frame_ended;
    logic       ended_invalid;
    logic [1:0] ended_tag;
    logic [3:0] invalid_ahead;
  } frame_t;

  frame_t original_frame;
  frame_t mutant_frame;
  view_t  original_view;
  view_t  mutant_view;
  logic [9:0] position;

  dbe_frame_ctrl original_frame_ctrl (
    .core_clk, .rst_n, .adc_data('0), .flag_frame_in(1'b0), .flag_noise_in(1'b0),
    .samp_data(), .samp_frame(original_frame.samp_frame), .fft_shift(9'h1ff), .slice_fft_shift(),
    .fft_shift_written(1'b0), .window_commit(1'b0), .bist_active(bist_original),
    .invalidate(original_frame.invalidate), .cut(original_frame.cut), .position(position),
    .frame_ended(original_frame.frame_ended), .ended_invalid(original_frame.ended_invalid),
    .ended_tag(original_frame.ended_tag), .realign_count(), .invalid_ahead(original_frame.invalid_ahead));

  mutant_dbe_frame_ctrl mutant_frame_ctrl (
    .core_clk, .rst_n, .adc_data('0), .flag_frame_in(1'b0), .flag_noise_in(1'b0),
    .samp_data(), .samp_frame(mutant_frame.samp_frame), .fft_shift(9'h1ff), .slice_fft_shift(),
    .fft_shift_written(1'b0), .window_commit(1'b0), .bist_active(bist_mutant),
    .invalidate(mutant_frame.invalidate), .cut(mutant_frame.cut), .position(),
    .frame_ended(mutant_frame.frame_ended), .ended_invalid(mutant_frame.ended_invalid),
    .ended_tag(mutant_frame.ended_tag), .realign_count(), .invalid_ahead(mutant_frame.invalid_ahead));

  dbe_spectrum_ctrl original_spectrum_ctrl (
    .core_clk, .rst_n, .samp_frame(original_frame.samp_frame), .frame_ended(original_frame.frame_ended),
    .ended_invalid(original_frame.ended_invalid), .ended_tag(original_frame.ended_tag),
    .invalidate(original_frame.invalidate), .cut(original_frame.cut), .invalid_ahead(original_frame.invalid_ahead),
    .invalid_left(original_view.invalid_left), .chan_valid('0), .chan_first('0), .chan_index('0), .chan_ovf('0),
    .bist_active(bist_original), .slice_saturated(), .slice_misaligned(), .weight_read(), .weight_pair(),
    .read_bank(), .operand_load(), .operand_second(), .swap_req(1'b0), .swap_pending(), .active_bank(),
    .sb_valid(original_view.sb_valid), .sb_chan(original_view.sb_chan),
    .flag_frame_out(original_view.flag_frame_out), .flag_noise_out(original_view.flag_noise_out), .boundary(),
    .boundary_valid(), .boundary_tag(), .out_channel(), .out_pair(), .out_second(), .out_last());

  dbe_spectrum_ctrl mutant_spectrum_ctrl (
    .core_clk, .rst_n, .samp_frame(mutant_frame.samp_frame), .frame_ended(mutant_frame.frame_ended),
    .ended_invalid(mutant_frame.ended_invalid), .ended_tag(mutant_frame.ended_tag),
    .invalidate(mutant_frame.invalidate), .cut(mutant_frame.cut), .invalid_ahead(mutant_frame.invalid_ahead),
    .invalid_left(mutant_view.invalid_left), .chan_valid('0), .chan_first('0), .chan_index('0), .chan_ovf('0),
    .bist_active(bist_mutant), .slice_saturated(), .slice_misaligned(), .weight_read(), .weight_pair(),
    .read_bank(), .operand_load(), .operand_second(), .swap_req(1'b0), .swap_pending(), .active_bank(),
    .sb_valid(mutant_view.sb_valid), .sb_chan(mutant_view.sb_chan),
    .flag_frame_out(mutant_view.flag_frame_out), .flag_noise_out(mutant_view.flag_noise_out), .boundary(),
    .boundary_valid(), .boundary_tag(), .out_channel(), .out_pair(), .out_second(), .out_last());

  // Counts from the start of one run to the start of the next
  int     invalidate_apart;
  int     view_apart;
  int     original_spectra;
  int     mutant_spectra;
  longint cycles = 0;
  longint unknown = 0;

  always @(posedge core_clk) begin
    cycles++;
    if (rst_n === 1'b1) begin
      if ($isunknown({original_view, mutant_view, original_frame, mutant_frame}))
        unknown++;
      if (original_frame.invalidate !== mutant_frame.invalidate)
        invalidate_apart++;
      if (original_view !== mutant_view)
        view_apart++;
      if (original_view.flag_frame_out === 1'b1 && original_view.sb_valid === 1'b1)
        original_spectra++;
      if (mutant_view.flag_frame_out === 1'b1 && mutant_view.sb_valid === 1'b1)
        mutant_spectra++;
    end
  end

  // A run of RUN_CYCLES whose last cycle finds the frame counter at
  // last_position. With `shorter` the original's run ends a cycle early.
  task automatic run(input int last_position, input bit shorter);
    while (position != 10'((last_position - RUN_CYCLES + 1 + 8 * FRAME_LEN) % FRAME_LEN))
      @(negedge core_clk);
    bist_original = 1'b1;
    bist_mutant = 1'b1;
    repeat (RUN_CYCLES - 1)
      @(negedge core_clk);
    if (shorter)
      bist_original = 1'b0;
    @(negedge core_clk);
    bist_original = 1'b0;
    bist_mutant = 1'b0;
  endtask

  // Each run is followed by SETTLE frames, after which the invalid frames and
  // their spectra have left both copies, so that the copies agree again
  // before the next run starts. The first run only turns off the check of
  // the slices' flags, whose inputs are tied off here.
  localparam int SETTLE = 8;

  initial begin
    int first;
    int last;
    bit shorter;
    int invalidate_runs;
    int apart_runs;
    int apart_position;
    int apart_original;
    int apart_mutant;

    first = 0;
    last = FRAME_LEN - 1;
    shorter = 1'b0;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    void'($value$plusargs("shorter=%d", shorter));
    invalidate_runs = 0;
    apart_runs = 0;
    apart_position = -1;
    apart_original = 0;
    apart_mutant = 0;

    repeat (4)
      @(negedge core_clk);
    rst_n = 1'b1;
    run(FRAME_LEN / 2, 1'b0);
    repeat (SETTLE * FRAME_LEN)
      @(negedge core_clk);

    for (int position_last = first; position_last <= last; position_last++) begin
      invalidate_apart = 0;
      view_apart = 0;
      original_spectra = 0;
      mutant_spectra = 0;
      run(position_last, shorter);
      repeat (SETTLE * FRAME_LEN)
        @(negedge core_clk);
      if (invalidate_apart > 0)
        invalidate_runs++;
      if (view_apart > 0) begin
        apart_runs++;
        apart_position = position_last;
        apart_original = original_spectra;
        apart_mutant = mutant_spectra;
      end
    end

    $display("FRAME25 positions %0d..%0d, %s, %0d cycles, %0d unknown; invalidate apart in %0d runs, outputs apart in %0d, the last at position %0d with %0d valid spectra against %0d",
             first, last, shorter ? "original one cycle shorter" : "same run", cycles, unknown, invalidate_runs,
             apart_runs, apart_position, apart_original, apart_mutant);
    $finish;
  end
endmodule
