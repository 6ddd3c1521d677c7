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

  // Comparison, and counts that show what the stimulus reached
  longint cycles = 0;
  longint differences = 0;
  longint firsts = 0;
  longint valids = 0;
  longint overflows = 0;
  longint schedule_apart = 0;
  longint last_apart = 0;
  longint unknown = 0;
  int     scenario = 0;
  bit     armed = 1'b0;

  always @(posedge core_clk) begin
    cycles++;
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
      if (original.u_split.out_last !== mutant.u_split.out_last)
        last_apart++;
      if ({original_valid, original_first, original_index, original_data, original_ovf, original_done, original_fail} !==
          {mutant_valid, mutant_first, mutant_index, mutant_data, mutant_ovf, mutant_done, mutant_fail}) begin
        differences++;
        if (differences <= 5)
          $display("DIFF scenario %0d cycle %0d: valid %b/%b first %b/%b index %0d/%0d data %h/%h ovf %b/%b",
                   scenario, cycles, original_valid, mutant_valid, original_first, mutant_first,
                   original_index, mutant_index, original_data, mutant_data, original_ovf, mutant_ovf);
      end
    end
  end

  // One input cycle. The schedule also changes at random times, not only at frame starts.
  task automatic step(input bit pulse);
    samp_frame = pulse;
    samp_data  = 8'($urandom);
    win_coef   = {TAPS{16'($urandom)}};
    if (pulse || $urandom_range(0, 255) == 0)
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

  initial begin
    int first_offset;
    int last_offset;
    int seed;
    int doubles;

    first_offset = 1;
    last_offset  = FRAME_LEN - 1;
    seed         = 1;
    doubles      = 0;
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("doubles=%d", doubles));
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

    $display("SWEEP offsets %0d..%0d seed %0d, %0d double realignments, %0d cycles, %0d chan_first, %0d chan_valid, %0d chan_ovf, %0d differing cycles, %0d unknown; internal: stage 5 schedule apart %0d cycles, out_last apart %0d cycles",
             first_offset, last_offset, seed, doubles, cycles, firsts, valids, overflows, differences, unknown,
             schedule_apart, last_apart);
    $finish;
  end
endmodule
