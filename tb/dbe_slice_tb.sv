// Channelizer slice testbench, against cases written from the reference model
module dbe_slice_tb;
  import dbe_pkg::*;

  localparam int MAX_EVENTS = 4096;
  localparam int MAX_SAMPLE_WORDS = 16384;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_EXPECTED = 64 * PAIRS * 2;
  localparam int BIST_TIMEOUT = 100000;
  localparam int BIST_HOLD = 64;

  // Outputs are registered, and rst_n may be registered again inside, so
  // they are judged from the third cycle of a reset on.
  localparam int RESET_SETTLE = 3;

  // A frame ended this short loses the frame before it as well
  localparam int SHORT_LOSS = 33;

  // Event kinds of the case files
  localparam logic [7:0] EVENT_HEADER = 8'h01;
  localparam logic [7:0] EVENT_RESET = 8'h02;
  localparam logic [7:0] EVENT_FRAME = 8'h03;
  localparam logic [7:0] EVENT_SHIFT = 8'h04;
  localparam logic [7:0] EVENT_BIST = 8'h05;
  localparam logic [7:0] EVENT_END = 8'h06;

  // Slice ports
  logic                         core_clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic [7:0]                   samp_data = '0;
  logic                         samp_frame = 1'b0;
  logic [16*TAPS-1:0]           win_coef = '0;
  logic [8:0]                   fft_shift = 9'h1ff;
  logic                         chan_valid;
  logic                         chan_first;
  logic [8:0]                   chan_index;
  logic [31:0]                  chan_data;
  logic                         chan_ovf;
  logic                         bist_run = 1'b0;
  logic                         bist_done;
  logic [SLICE_MACROS-1:0]      bist_fail;
  logic                         scan_en = 1'b0;
  logic                         test_mode = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  dbe_slice dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .samp_data  (samp_data),
    .samp_frame (samp_frame),
    .win_coef   (win_coef),
    .fft_shift  (fft_shift),
    .chan_valid (chan_valid),
    .chan_first (chan_first),
    .chan_index (chan_index),
    .chan_data  (chan_data),
    .chan_ovf   (chan_ovf),
    .bist_run   (bist_run),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock
  real period_ns = 0.8888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) core_clk = ~core_clk;
  end

  // Case files
  string cases = "tests/cases/slice/";
  string test_name = "stream";
  logic [63:0]        events [MAX_EVENTS];
  logic [63:0]        sample_words [MAX_SAMPLE_WORDS];
  logic [16*TAPS-1:0] coefs [FRAME_LEN];
  logic [39:0]        frame_checks [MAX_FRAMES];
  logic [47:0]        expected [MAX_EXPECTED];

  // Checker state
  int report_limit = 20;
  int cycle = 0;
  int errors = 0;
  int position = 0;
  int pending_start [$];
  int pending_key [$];
  bit armed = 1'b0;
  int reset_cycles = 0;
  bit spectrum_active = 1'b0;
  int spectrum_start = 0;
  int spectrum_frame = 0;
  int frame_begun = 0;
  int frame_before = -1;
  int stimulus_now = 0;
  bit stimulus_live = 1'b0;
  int spectrum_ordinal = 0;
  bit spectrum_cut = 1'b0;
  bit realign = 1'b0;
  bit paused = 1'b0;
  int spectra_compared = 0;
  int first_seen = -1;
  int last_seen = -1;
  int spectra_seen = 0;
  int end_cycle = 0;

  task automatic mismatch(input string text);
    errors++;
    if (errors <= report_limit)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  // Channel at output place i of a spectrum: pair i/2 gives channel k, then 512 - k
  function automatic logic [8:0] channel_at(input int place);
    int pair;
    int first;

    pair = place / 2;
    if (pair == 0)
      return (place % 2 == 0) ? 9'd0 : 9'd256;
    first = (pair < PAIRS / 2) ? 2 * pair : 2 * (pair - PAIRS / 2) + 1;
    return (place % 2 == 0) ? 9'(first) : 9'(FFT_LEN - first);
  endfunction

  // Compared spectra are named by the stimulus cycle at which their frame began
  function automatic int ordinal_of(input int key);
    if (key < 0)
      return 0;
    foreach (frame_checks[i]) begin
      if (frame_checks[i][15:0] == 16'd0)
        return 0;
      if (int'(frame_checks[i][39:16]) == key)
        return int'(frame_checks[i][15:0]);
    end
    return 0;
  endfunction

  task automatic check_channel(input int place);
    logic [8:0]  channel;
    logic [47:0] line;

    channel = channel_at(place);
    if (chan_index !== channel)
      mismatch($sformatf("frame at %0d, place %0d: chan_index %0d, expected %0d",
                         spectrum_frame, place, chan_index, channel));
    if (place != 2 * PAIRS - 1 && chan_ovf !== 1'b0)
      mismatch($sformatf("frame at %0d, channel %0d: chan_ovf %b before the last channel",
                         spectrum_frame, channel, chan_ovf));
    if (spectrum_ordinal == 0 || spectrum_cut)
      return;
    if (place == 0)
      spectra_compared++;

    line = expected[(spectrum_ordinal - 1) * 2 * PAIRS + place];
    if (line[47:44] > 4'd1 || line[40:32] !== channel)
      mismatch($sformatf("case file disagrees at frame at %0d, place %0d", spectrum_frame, place));
    if (chan_data !== line[31:0])
      mismatch($sformatf("frame at %0d, channel %0d: chan_data %08h, expected %08h",
                         spectrum_frame, channel, chan_data, line[31:0]));
    if (place == 2 * PAIRS - 1) begin
      if (chan_ovf !== line[44])
        mismatch($sformatf("frame at %0d, channel %0d: chan_ovf %b, expected %b",
                           spectrum_frame, channel, chan_ovf, line[44]));
    end
  endtask

  // Spectrum timing, order and data
  task automatic check_outputs();
    bit due;
    int offset;

    if ($isunknown({chan_valid, chan_first, chan_ovf}))
      mismatch($sformatf("chan_valid %b chan_first %b chan_ovf %b", chan_valid, chan_first, chan_ovf));

    due = pending_start.size() > 0 && pending_start[0] + SLICE_LATENCY == cycle;
    if (due) begin
      if (chan_first !== 1'b1)
        mismatch($sformatf("no chan_first for the frame that began at cycle %0d", pending_start[0]));
      spectrum_active = 1'b1;
      spectrum_cut = 1'b0;
      spectrum_start = cycle;
      spectrum_frame = pending_start[0];
      spectrum_ordinal = ordinal_of(pending_key[0]);
      void'(pending_start.pop_front());
      void'(pending_key.pop_front());
      if (first_seen < 0)
        first_seen = cycle;
      last_seen = cycle;
      spectra_seen++;
    end else if (chan_first === 1'b1) begin
      mismatch("chan_first with no frame due");
    end

    // chan_ovf may be 1 only in the cycle that carries channel 257
    if (spectrum_active && cycle - spectrum_start >= FRAME_LEN)
      spectrum_active = 1'b0;
    if (!spectrum_active) begin
      if (chan_valid !== 1'b0 || chan_ovf !== 1'b0)
        mismatch($sformatf("between spectra: chan_valid %b chan_ovf %b", chan_valid, chan_ovf));
      return;
    end
    offset = cycle - spectrum_start;
    if (chan_valid !== (offset % 2 == 0))
      mismatch($sformatf("frame at %0d, offset %0d: chan_valid %b", spectrum_frame, offset, chan_valid));
    else if (chan_valid)
      check_channel(offset / 2);
    else if (chan_ovf !== 1'b0)
      mismatch($sformatf("frame at %0d, offset %0d: chan_ovf %b between channels", spectrum_frame, offset, chan_ovf));
  endtask

  function automatic void drop_pending(input int start);
    foreach (pending_start[i])
      if (pending_start[i] == start) begin
        pending_start.delete(i);
        pending_key.delete(i);
        return;
      end
  endfunction

  // Frames follow the frame counter: one begins when a reset ends, at every
  // wrap, and at a samp_frame pulse that finds the counter elsewhere. Such a
  // realignment drops the frame that it ends short, and cuts the spectrum
  // leaving at that moment, whose channels from then on are not compared.
  always @(posedge core_clk) begin
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      pending_start.delete();
      pending_key.delete();
      spectrum_active = 1'b0;
      if (reset_cycles >= RESET_SETTLE) begin
        armed = 1'b1;
        if (chan_valid !== 1'b0 || chan_first !== 1'b0 || chan_ovf !== 1'b0 || bist_done !== 1'b0)
          mismatch($sformatf("in reset: chan_valid %b chan_first %b chan_ovf %b bist_done %b",
                             chan_valid, chan_first, chan_ovf, bist_done));
      end
    end else if (paused) begin
      if ($isunknown({chan_valid, chan_first}))
        mismatch($sformatf("during BIST: chan_valid %b chan_first %b", chan_valid, chan_first));
      pending_start.delete();
      pending_key.delete();
      spectrum_active = 1'b0;
      reset_cycles = 0;
    end else begin
      realign = reset_cycles == 0 && samp_frame === 1'b1 && position != FRAME_LEN - 1;
      if (realign && spectrum_active)
        spectrum_cut = 1'b1;
      if (armed)
        check_outputs();

      if (reset_cycles > 0 || samp_frame === 1'b1)
        position = 0;
      else
        position = (position + 1) % FRAME_LEN;
      if (realign) begin
        drop_pending(frame_begun);
        if (cycle - frame_begun <= SHORT_LOSS)
          drop_pending(frame_before);
      end
      if (position == 0) begin
        frame_before = frame_begun;
        frame_begun = cycle;
      end
      if (armed && position == 0) begin
        pending_start.push_back(cycle);
        pending_key.push_back(stimulus_live ? stimulus_now : -1);
      end
      reset_cycles = 0;
    end

    if (end_cycle > 0 && cycle > end_cycle + 4 * BIST_TIMEOUT) begin
      mismatch("watchdog: the run did not end");
      finish_bench();
    end
    cycle++;
  end

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  // Memory BIST
  string fault_path = "";
  int fault_macro = -1;
  int fault_addr = 37;
  int fault_bit = 5;

  task automatic bist_pass(input logic [SLICE_MACROS-1:0] expected_fail, input string label);
    int waited;

    bist_run = 1'b1;
    samp_frame = 1'b0;
    @(negedge core_clk);
    bist_run = 1'b0;
    repeat (4) @(negedge core_clk);
    if (bist_done !== 1'b0)
      mismatch($sformatf("BIST %s: bist_done %b four cycles after the start", label, bist_done));

    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      mismatch($sformatf("BIST %s: no bist_done after %0d cycles", label, BIST_TIMEOUT));
      return;
    end
    $display("BIST %s: done after %0d cycles, bist_fail %b", label, waited + 5, bist_fail);

    repeat (BIST_HOLD) begin
      if (bist_done !== 1'b1 || bist_fail !== expected_fail)
        mismatch($sformatf("BIST %s: bist_done %b bist_fail %b, expected 1 and %b",
                           label, bist_done, bist_fail, expected_fail));
      @(negedge core_clk);
    end
  endtask

  task automatic bist_sequence();
    bist_pass('0, "without faults");

    if (fault_path == "" || fault_macro < 0 || fault_macro >= SLICE_MACROS) begin
      mismatch("BIST run needs +fault_path=INSTANCE and +fault_macro=BIT");
      return;
    end
    dbe_mem_fault_pkg::fault_path = fault_path;
    dbe_mem_fault_pkg::fault_addr = fault_addr;
    dbe_mem_fault_pkg::fault_bit = fault_bit;
    dbe_mem_fault_pkg::fault_value = 1'b1;
    bist_pass(SLICE_MACROS'(1) << fault_macro,
              $sformatf("with bit %0d of word %0d stuck at 1 in %s", fault_bit, fault_addr, fault_path));

    // The same fault in every macro of the slice sets every fail bit
    dbe_mem_fault_pkg::fault_path = "dut.";
    bist_pass('1, "with the fault in every macro");
    dbe_mem_fault_pkg::fault_path = "";
  endtask

  // Stimulus, applied on falling edges
  logic [7:0]  kind;
  logic [31:0] value;
  int          stimulus_cycle;
  int          event_index;
  int          coef_position;
  logic        level;
  logic        level_before;
  logic        frame_now;
  logic [8:0]  shift_now;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("fault_path=%s", fault_path));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_addr=%d", fault_addr));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("report_limit=%d", report_limit));

    foreach (events[i])
      events[i] = '0;
    foreach (frame_checks[i])
      frame_checks[i] = '0;
    foreach (expected[i])
      expected[i] = '1;
    $readmemh({cases, test_name, ".events.hex"}, events);
    $readmemh({cases, test_name, ".samples.hex"}, sample_words);
    $readmemh({cases, test_name, ".coefs.hex"}, coefs);
    $readmemh({cases, test_name, ".frames.hex"}, frame_checks);
    $readmemh({cases, test_name, ".expect.hex"}, expected);

    // The cases depend on both constants, so a change of either needs new cases
    if (events[0][39:32] !== EVENT_HEADER || events[0][31:0] !== {24'(SLICE_LATENCY), 8'(TAPS)}) begin
      mismatch($sformatf("case %s is missing or was written for TAPS %0d and SLICE_LATENCY %0d, not %0d and %0d",
                         test_name, events[0][7:0], events[0][31:8], TAPS, SLICE_LATENCY));
      finish_bench();
    end
    foreach (events[i]) begin
      if (events[i][39:32] == EVENT_END)
        end_cycle = int'(events[i][63:40]);
    end
    if (end_cycle == 0) begin
      mismatch($sformatf("case %s has no end", test_name));
      finish_bench();
    end

    level = 1'b0;
    level_before = 1'b0;
    shift_now = 9'h1ff;
    coef_position = 0;
    event_index = 0;
    for (stimulus_cycle = 0; ; stimulus_cycle++) begin
      frame_now = 1'b0;
      while (event_index < MAX_EVENTS && int'(events[event_index][63:40]) == stimulus_cycle) begin
        kind = events[event_index][39:32];
        value = events[event_index][31:0];
        event_index++;
        case (kind)
          EVENT_RESET: level = value[0];
          EVENT_FRAME: frame_now = 1'b1;
          EVENT_SHIFT: shift_now = value[8:0];
          EVENT_BIST: begin
            stimulus_live = 1'b0;
            paused = 1'b1;
            bist_sequence();
            paused = 1'b0;
          end
          EVENT_END: begin
            if (spectra_compared != int'(value))
              mismatch($sformatf("%0d spectra compared, the case has %0d", spectra_compared, value));
            if (test_name == "stream") begin
              if (spectra_seen < 2)
                mismatch("too few spectra for cycles_per_spectrum");
              else
                $display("FIGURE cycles_per_spectrum %0.2f",
                         real'(last_seen - first_seen) / real'(spectra_seen - 1));
            end
            finish_bench();
          end
          default: ;
        endcase
      end

      // Coefficients follow the same frame counter
      if (frame_now || (level && !level_before))
        coef_position = 0;
      else
        coef_position = (coef_position + 1) % FRAME_LEN;
      level_before = level;

      stimulus_now = stimulus_cycle;
      stimulus_live = 1'b1;
      rst_n = level;
      samp_frame = frame_now;
      fft_shift = shift_now;
      samp_data = sample_words[stimulus_cycle / 8][8 * (stimulus_cycle % 8) +: 8];
      win_coef = coefs[coef_position];
      @(negedge core_clk);
    end
  end

endmodule
