// Original and mutated slice on one stimulus, every output compared in every cycle
module sweep_tb;
  import dbe_pkg::*;

  logic                 core_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [7:0]           samp_data = '0;
  logic                 samp_frame = 1'b0;
  logic [16*TAPS-1:0]   win_coef = '0;
  logic [8:0]           fft_shift = 9'h1ff;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;

  logic                    original_valid;
  logic                    original_first;
  logic [8:0]              original_index;
  logic [31:0]             original_data;
  logic                    original_ovf;
  logic                    original_done;
  logic [SLICE_MACROS-1:0] original_fail;
  logic [SLICE_SCAN_CHAINS-1:0] original_scan;
  logic                    mutant_valid;
  logic                    mutant_first;
  logic [8:0]              mutant_index;
  logic [31:0]             mutant_data;
  logic                    mutant_ovf;
  logic                    mutant_done;
  logic [SLICE_MACROS-1:0] mutant_fail;
  logic [SLICE_SCAN_CHAINS-1:0] mutant_scan;

  dbe_slice original (
    .core_clk, .rst_n, .samp_data, .samp_frame, .win_coef, .fft_shift,
    .chan_valid(original_valid), .chan_first(original_first), .chan_index(original_index),
    .chan_data(original_data), .chan_ovf(original_ovf),
    .bist_run(1'b0), .bist_done(original_done), .bist_fail(original_fail),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in, .scan_out(original_scan));

  mutant_dbe_slice mutant (
    .core_clk, .rst_n, .samp_data, .samp_frame, .win_coef, .fft_shift,
    .chan_valid(mutant_valid), .chan_first(mutant_first), .chan_index(mutant_index),
    .chan_data(mutant_data), .chan_ovf(mutant_ovf),
    .bist_run(1'b0), .bist_done(mutant_done), .bist_fail(mutant_fail),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in, .scan_out(mutant_scan));

  always #0.4444ns core_clk = ~core_clk;

  // Spectra the top takes as valid. An event (the end of a reset, a
  // realignment or a change of fft_shift) invalidates the frame in progress,
  // the next TAPS + 1 frames and every spectrum that has not begun to leave.
  // EVENT_MARGIN widens the last rule, since the top sees an event a few
  // cycles away from the slice's ports.
  localparam int EVENT_MARGIN = 16;

  bit     top_rule = 1'b0;
  longint frame_start [$];
  longint frame_cut [$];
  bit     frame_invalid [$];
  bit     frame_dropped [$];
  int     invalid_through = -1;
  int     position = 0;
  bit     out_of_reset = 1'b0;
  logic [8:0] shift_before = 9'h1ff;
  int     leaving = -1;
  bit     leaving_valid = 1'b0;

  task automatic top_event(input longint now, input int in_progress);
    foreach (frame_start[index])
      if (frame_start[index] + SLICE_LATENCY + EVENT_MARGIN > now)
        frame_invalid[index] = 1'b1;
    if (in_progress + TAPS + 1 > invalid_through)
      invalid_through = in_progress + TAPS + 1;
  endtask

  // Frames follow the slice's own counter: one begins when a reset ends, at
  // every wrap and at a samp_frame pulse, which ends the frame in progress
  // short when it finds the counter elsewhere
  task automatic top_follow(input longint now);
    bit realign;

    if (rst_n !== 1'b1) begin
      frame_start.delete();
      frame_cut.delete();
      frame_invalid.delete();
      frame_dropped.delete();
      invalid_through = -1;
      out_of_reset = 1'b0;
      leaving = -1;
      leaving_valid = 1'b0;
      return;
    end

    realign = out_of_reset && samp_frame === 1'b1 && position != FRAME_LEN - 1;
    if (!out_of_reset || samp_frame === 1'b1)
      position = 0;
    else
      position = (position + 1) % FRAME_LEN;

    if (realign) begin
      frame_dropped[frame_start.size() - 1] = 1'b1;
      foreach (frame_start[index])
        if (frame_start[index] + SLICE_LATENCY <= now && frame_cut[index] > now)
          frame_cut[index] = now;
    end
    if (position == 0) begin
      frame_start.push_back(now);
      frame_cut.push_back(now + SLICE_LATENCY + FRAME_LEN);
      frame_invalid.push_back(frame_start.size() - 1 <= invalid_through);
      frame_dropped.push_back(1'b0);
    end

    if (!out_of_reset || realign || fft_shift !== shift_before)
      top_event(now, frame_start.size() - 1);
    shift_before = fft_shift;
    out_of_reset = 1'b1;

    // Spectrum leaving the slice now, up to a cut
    leaving = -1;
    for (int index = frame_start.size() - 1; index >= 0; index--) begin
      if (!frame_dropped[index] && frame_start[index] + SLICE_LATENCY <= now) begin
        if (now < frame_cut[index])
          leaving = index;
        break;
      end
    end
    leaving_valid = leaving >= 0 && !frame_invalid[leaving];
  endtask

  // Comparison, and counts that show what the stimulus reached
  longint cycles = 0;
  longint differences = 0;
  longint firsts = 0;
  longint valids = 0;
  longint overflows = 0;
  longint schedule_apart = 0;
  longint schedule6_apart = 0;
  longint position3_apart = 0;
  longint position3_high_apart = 0;
  longint last_apart = 0;
  longint unknown = 0;
  longint valid_spectra = 0;
  longint valid_differences = 0;
  longint misplaced = 0;
  int     scenario = 0;
  bit     armed = 1'b0;

  always @(posedge core_clk) begin
    bit differ;

    cycles++;
    if (top_rule)
      top_follow(cycles);
    if (armed) begin
      if (original_first === 1'b1)
        firsts++;
      if (original_valid === 1'b1)
        valids++;
      if (original_ovf === 1'b1)
        overflows++;
      if ($isunknown({original_valid, original_first, original_index, original_data, original_ovf, original_done,
                      original_fail, mutant_valid, mutant_first, mutant_index, mutant_data, mutant_ovf, mutant_done,
                      mutant_fail}))
        unknown++;
      if (original.u_fft.g_schedule[5].bits !== mutant.u_fft.g_schedule[5].bits)
        schedule_apart++;
      if (original.u_fft.g_schedule[6].bits !== mutant.u_fft.g_schedule[6].bits)
        schedule6_apart++;
      if (original.u_fft.g_position[3].position !== mutant.u_fft.g_position[3].position) begin
        position3_apart++;
        if (original.u_fft.phase === 1'b1)
          position3_high_apart++;
      end
      if (original.u_split.out_last !== mutant.u_split.out_last)
        last_apart++;

      if (leaving_valid && cycles == frame_start[leaving] + SLICE_LATENCY) begin
        valid_spectra++;
        if (original_first !== 1'b1) begin
          misplaced++;
          if (misplaced <= 5)
            $display("MISPLACED scenario %0d cycle %0d: no chan_first where a valid spectrum begins",
                     scenario, cycles);
        end
      end

      differ = {original_valid, original_first, original_index, original_data, original_ovf, original_done,
                original_fail} !== {mutant_valid, mutant_first, mutant_index, mutant_data, mutant_ovf, mutant_done,
                                    mutant_fail};
      if (differ) begin
        differences++;
        if (leaving_valid)
          valid_differences++;
        if (differences <= 5 || (leaving_valid && valid_differences <= 5))
          $display("DIFF scenario %0d cycle %0d%s: valid %b/%b first %b/%b index %0d/%0d data %h/%h ovf %b/%b",
                   scenario, cycles, leaving_valid ? " (valid spectrum)" : "", original_valid, mutant_valid,
                   original_first, mutant_first, original_index, mutant_index, original_data, mutant_data,
                   original_ovf, mutant_ovf);
      end
    end
  end

  // One input cycle. The schedule also changes at random times, not only at
  // frame starts, except under the top's rule, where scenarios change it.
  task automatic step(input bit pulse);
    samp_frame = pulse;
    samp_data  = 8'($urandom);
    win_coef   = {TAPS{16'($urandom)}};
    if (!top_rule && (pulse || $urandom_range(0, 255) == 0))
      fft_shift = 9'($urandom);
    @(negedge core_clk);
  endtask

  task automatic frames(input int count);
    for (int frame = 0; frame < count; frame++)
      for (int sample = 0; sample < FRAME_LEN; sample++)
        step(sample == 0);
  endtask

  // Reset, four frames, a realignment `offset` samples into the fifth (and a
  // second one `second` samples later when given), three frames, and the
  // pipeline drained
  task automatic run_scenario(input int offset, input int second);
    rst_n = 1'b0;
    repeat (4)
      step(1'b0);
    rst_n = 1'b1;
    armed = 1'b1;
    frames(4);
    for (int sample = 0; sample < offset; sample++)
      step(sample == 0);
    for (int sample = 0; sample < second; sample++)
      step(sample == 0);
    frames(3);
    repeat (700)
      step(1'b0);
  endtask

  // Scenario under the top's rule: reset, then 24 frames, each of which may
  // carry a schedule change somewhere in its middle (one in eight) or end
  // short at a realignment (one in sixteen), and the pipeline drained
  localparam int TOP_FRAMES = 24;

  task automatic run_top_scenario();
    int length;
    int change_at;
    int draw;

    rst_n = 1'b0;
    fft_shift = 9'($urandom);
    repeat (4)
      step(1'b0);
    rst_n = 1'b1;
    armed = 1'b1;
    for (int frame = 0; frame < TOP_FRAMES; frame++) begin
      length = FRAME_LEN;
      change_at = -1;
      draw = $urandom_range(0, 15);
      if (draw == 0)
        length = $urandom_range(1, FRAME_LEN - 1);
      else if (draw <= 2)
        change_at = $urandom_range(32, FRAME_LEN - 33);
      for (int sample = 0; sample < length; sample++) begin
        if (sample == change_at)
          fft_shift = 9'($urandom);
        step(sample == 0);
      end
    end
    repeat (SLICE_LATENCY + FRAME_LEN + 8)
      step(1'b0);
  endtask

  initial begin
    int first_offset;
    int last_offset;
    int seed;
    int doubles;
    int top_scenarios;

    first_offset  = 1;
    last_offset   = FRAME_LEN - 1;
    seed          = 1;
    doubles       = 0;
    top_scenarios = 0;
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("doubles=%d", doubles));
    void'($value$plusargs("top=%d", top_scenarios));
    void'($urandom(seed));

    @(negedge core_clk);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      scenario = offset;
      run_scenario(offset, 0);
    end
    for (int index = 0; index < doubles; index++) begin
      scenario = 10000 + index;
      run_scenario($urandom_range(1, FRAME_LEN - 1), $urandom_range(1, 1100));
    end
    top_rule = top_scenarios > 0;
    for (int index = 0; index < top_scenarios; index++) begin
      scenario = 20000 + index;
      run_top_scenario();
    end

    $display("SWEEP offsets %0d..%0d seed %0d, %0d double realignments, %0d top scenarios, %0d cycles, %0d chan_first, %0d chan_valid, %0d chan_ovf, %0d differing cycles, %0d unknown; top rule: %0d valid spectra, %0d differing cycles in them, %0d misplaced; internal: stage 5 schedule apart %0d cycles, stage 6 schedule apart %0d cycles, stage 3 position apart %0d cycles (%0d with phase high), out_last apart %0d cycles",
             first_offset, last_offset, seed, doubles, top_scenarios, cycles, firsts, valids, overflows, differences,
             unknown, valid_spectra, valid_differences, misplaced, schedule_apart, schedule6_apart, position3_apart,
             position3_high_apart, last_apart);
    $finish;
  end
endmodule
