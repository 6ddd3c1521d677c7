// Top-level testbench of dbe_top; +test= selects the run
`timescale 1ns/1ps
module dbe_top_tb;

  import dbe_top_tb_pkg::*;

  localparam string CASES = "tests/cases/top/";

  // Entries of settings.hex, written by the case generator
  localparam int SET_FFT_SHIFT_WORK = 0;
  localparam int SET_FFT_SHIFT_EDIT = 1;
  localparam int SET_ACC_SHIFT_CAL = 2;
  localparam int SET_ACC_SHIFT_SCIENCE = 3;
  localparam int SET_EDIT_ADDRESS = 4;
  localparam int SET_EDIT_LOW = 5;
  localparam int SET_EDIT_HIGH = 6;
  localparam int SET_COUNT_WORK = 7;
  localparam int SET_COUNT_FULL = 8;
  localparam int SET_COUNT_ON = 9;
  localparam int SET_COUNT_OFF = 10;
  localparam int SET_NOISE_PERIOD = 11;
  localparam int SET_NOISE_ON = 12;
  localparam int SET_NOISE_MIXED = 13;

  // Expected sideband tables
  localparam int T_CAL = 0;
  localparam int T_IDENTITY_ZERO = 1;
  localparam int T_SCIENCE = 2;
  localparam int T_RESET = 3;
  localparam int T_SWAPPED = 4;
  localparam int T_CROSS = 5;
  localparam int T_SAME = 6;
  localparam int T_EDIT = 7;
  localparam int T_FULL = 8;

  // Macros given a stuck bit, by instance name, and their MBIST_STATUS fail bits
  localparam string FAULT_TOP_PATH = "u_window.g_tap[1].u_sram";
  localparam int FAULT_TOP_BIT = 5 + 1;
  localparam string FAULT_SLICE_PATH = "u_slice2.u_reorder.g_bank[1].u_sram";
  localparam int FAULT_SLICE_BIT = 5 + TOP_MACROS + 6 * 2 + 5;
  string fault_path = FAULT_SLICE_PATH;
  int    fault_bit = FAULT_SLICE_BIT;

  // Pairs loaded with weights in runs that do not load them all
  localparam int CHECKED_PAIRS[16] = '{0, 1, 2, 3, 63, 64, 126, 127, 128, 129, 130, 191, 192, 253, 254, 255};

  // Clocks
  logic   core_clk = 0;
  logic   ring_clk = 0;
  logic   tck = 0;
  real    core_period = 0.8888;
  real    ring_period = 5.0;
  real    ring_nominal = 5.0;
  real    ring_bulk = 1.0;
  real    tck_period = 20.0;
  bit     core_hold = 0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ring_ns=%f", ring_nominal));
    void'($value$plusargs("bulk_ring_ns=%f", ring_bulk));
    ring_period = ring_nominal;
    void'($value$plusargs("tck_ns=%f", tck_period));
  end

  initial begin
    #0.2;
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
      while (core_hold)
        #(core_period);
    end
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1;
      #(ring_period / 2.0);
      ring_clk = 0;
      #(ring_period / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      tck = 1;
      #(tck_period / 2.0);
      tck = 0;
      #(tck_period / 2.0);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Ports
  logic        core_rst_n;
  logic [7:0]  adc0_data;
  logic [7:0]  adc1_data;
  logic [7:0]  adc2_data;
  logic [7:0]  adc3_data;
  logic        flag_frame_in;
  logic        flag_noise_in;
  logic [31:0] sb_a_usb;
  logic [31:0] sb_a_lsb;
  logic [31:0] sb_b_usb;
  logic [31:0] sb_b_lsb;
  logic        sb_valid;
  logic [8:0]  sb_chan;
  logic        flag_frame_out;
  logic [1:0]  flag_noise_out;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic [47:0] scan_out;

  dbe_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .adc0_data      (adc0_data),
    .adc1_data      (adc1_data),
    .adc2_data      (adc2_data),
    .adc3_data      (adc3_data),
    .flag_frame_in  (flag_frame_in),
    .flag_noise_in  (flag_noise_in),
    .sb_a_usb       (sb_a_usb),
    .sb_a_lsb       (sb_a_lsb),
    .sb_b_usb       (sb_b_usb),
    .sb_b_lsb       (sb_b_lsb),
    .sb_valid       (sb_valid),
    .sb_chan        (sb_chan),
    .flag_frame_out (flag_frame_out),
    .flag_noise_out (flag_noise_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (48'h0),
    .scan_out       (scan_out)
  );

  dbe_top_tb_stream stream (
    .core_clk       (core_clk),
    .cycle          (cycle),
    .core_rst_n     (core_rst_n),
    .adc0_data      (adc0_data),
    .adc1_data      (adc1_data),
    .adc2_data      (adc2_data),
    .adc3_data      (adc3_data),
    .flag_frame_in  (flag_frame_in),
    .flag_noise_in  (flag_noise_in),
    .sb_a_usb       (sb_a_usb),
    .sb_a_lsb       (sb_a_lsb),
    .sb_b_usb       (sb_b_usb),
    .sb_b_lsb       (sb_b_lsb),
    .sb_valid       (sb_valid),
    .sb_chan        (sb_chan),
    .flag_frame_out (flag_frame_out),
    .flag_noise_out (flag_noise_out)
  );

  dbe_top_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_cycle     (cycle),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  dbe_top_tb_tap tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // Case files
  logic [31:0] settings [32];
  logic [31:0] file_words [ACCUM_WORDS];

  task automatic read_file(input string name, input int count, ref logic [31:0] words[$]);
    foreach (file_words[i])
      file_words[i] = 'x;
    $readmemh({CASES, name}, file_words, 0, count - 1);
    words.delete();
    for (int i = 0; i < count; i++) begin
      if ($isunknown(file_words[i]))
        fail($sformatf("%s has no word %0d", name, i));
      words.push_back(file_words[i]);
    end
  endtask

  task automatic load_cases();
    logic [31:0] words[$];
    read_file("settings.hex", 14, words);
    foreach (words[i])
      settings[i] = words[i];
    stream.load_stimulus(0, {CASES, "stimulus_normal.hex"}, 8);
    stream.load_stimulus(1, {CASES, "stimulus_full.hex"}, 1);
  endtask

  task automatic load_table(int table_id, int set, string name);
    stream.load_table(table_id, set, {CASES, "sidebands_", name, ".hex"}, name);
  endtask

  // Register access
  task automatic access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                        output int status, output logic [31:0] read_data);
    ring.request(command, address, data, status, read_data);
  endtask

  task automatic expect_status(logic [7:0] command, logic [15:0] address, logic [31:0] data,
                               int expected, string what);
    int status;
    logic [31:0] read_data;
    access(command, address, data, status, read_data);
    checks++;
    if (status != expected)
      fail($sformatf("%s: %s %h answered %s, expected %s", what, command == CMD_READ ? "read" : "write",
                     address, status_name(status), status_name(expected)));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    expect_status(CMD_WRITE, address, data, ST_OK, "register write");
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int status;
    access(CMD_READ, address, 32'h0, status, data);
    if (status != ST_OK)
      fail($sformatf("read of %h answered %s", address, status_name(status)));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_register(address, data);
    checks++;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  // Write that retries while the core is still in reset
  task automatic write_when_ready(logic [15:0] address, logic [31:0] data);
    int status;
    logic [31:0] read_data;
    for (int tries = 0; tries < 40; tries++) begin
      access(CMD_WRITE, address, data, status, read_data);
      if (status == ST_OK)
        return;
    end
    fail($sformatf("write of %h never answered OK", address));
  endtask

  // A write whose effect invalidates spectra
  task automatic write_invalidating(logic [15:0] address, logic [31:0] data);
    int id;
    int status;
    logic [31:0] read_data;
    ring.post(CMD_WRITE, address, data, id);
    ring.wait_result(id, status, read_data);
    if (status == ST_OK)
      stream.add_event(ring.results[id].sent_core, ring.results[id].core_cycle, 1);
    else
      fail($sformatf("invalidating write of %h answered %s", address, status_name(status)));
  endtask

  // Staging groups written one request at a time, each group resent whole while any word is
  // answered BUSY; a committed window word invalidates spectra from the moment it is answered
  task automatic write_groups(ref logic [15:0] addresses[$], ref logic [31:0] words[$], input int group,
                              input bit invalidating);
    for (int g = 0; g < words.size() / group; g++) begin
      int tries;
      bit busy;
      tries = 0;
      do begin
        busy = 0;
        for (int k = 0; k < group; k++) begin
          int id;
          int status;
          logic [31:0] data;
          ring.post(CMD_WRITE, addresses[g * group + k], words[g * group + k], id);
          ring.wait_result(id, status, data);
          if (status == ST_BUSY)
            busy = 1;
          else if (k == group - 1 && status == ST_OK && invalidating)
            stream.add_event(ring.results[id].sent_core, ring.results[id].core_cycle, 1);
          else if (status != ST_OK && !(status == ST_REFUSED && busy && k == group - 1))
            fail($sformatf("write of %h answered %s", addresses[g * group + k], status_name(status)));
        end
        tries++;
        ring.busy_retries += busy;
      end while (busy && tries < 4);
      if (busy) begin
        fail($sformatf("write group at %h answered BUSY %0d times", addresses[g * group], tries));
        return;
      end
    end
  endtask

  // Bulk transfers run the ring at 1.0 ns to keep the runs short. The node meets the core
  // only through its request and acknowledge handshake, so the clock ratio changes no outcome.
  task automatic ring_fast(bit fast);
    ring.wait_quiet(4);
    ring_period = fast ? ring_bulk : ring_nominal;
    repeat (4) @(negedge ring_clk);
  endtask

  // Memory loads through staging
  task automatic load_window(string name);
    logic [31:0] words[$];
    logic [15:0] addresses[$];
    read_file(name, WINDOW_WORDS, words);
    for (int i = 0; i < WINDOW_WORDS; i++)
      addresses.push_back(WINDOW_BASE + 16'(i));
    ring_fast(1);
    write_groups(addresses, words, 2, 1);
    ring_fast(0);
  endtask

  function automatic logic [15:0] weight_address(int polarization, int pair, int word);
    return WEIGHT_BASE + 16'(1024 * polarization + 4 * pair + word);
  endfunction

  // Standby weights of every pair, or of the checked pairs only; zero when no file is named
  task automatic load_weights(string name, bit all_pairs);
    logic [31:0] all[$];
    logic [31:0] words[$];
    logic [15:0] addresses[$];
    if (name != "")
      read_file(name, WEIGHT_WORDS, all);
    for (int q = 0; q < 2; q++)
      for (int j = 0; j < PAIRS; j++)
        if (all_pairs || is_checked_pair(j))
          for (int k = 0; k < 4; k++) begin
            addresses.push_back(weight_address(q, j, k));
            words.push_back(name != "" ? all[1024 * q + 4 * j + k] : 32'h0);
          end
    ring_fast(1);
    write_groups(addresses, words, 4, 0);
    ring_fast(0);
  endtask

  function automatic bit is_checked_pair(int pair);
    foreach (CHECKED_PAIRS[i])
      if (CHECKED_PAIRS[i] == pair)
        return 1;
    return 0;
  endfunction

  function automatic void check_only_pairs();
    foreach (stream.pair_checked[j])
      stream.pair_checked[j] = is_checked_pair(j);
  endfunction

  // Bank swap: the new setting applies from a spectrum boundary after the request
  task automatic swap_bank(int table_id, string name);
    logic [31:0] previous;
    logic [31:0] after;
    read_register(REG_BANK, previous);
    stream.add_setting(table_id, TAKES_AT_BOUNDARY, name);
    write_register(REG_BANK, 32'h1);
    for (int tries = 0; tries < 100; tries++) begin
      read_register(REG_BANK, after);
      if (!after[0])
        break;
    end
    checks++;
    if (after[0] || after[1] == previous[1])
      fail($sformatf("BANK reads %h after a swap from %h", after, previous));
  endtask

  task automatic set_crossbar(logic [7:0] value, int table_id, string name);
    stream.add_setting(table_id, TAKES_ANYTIME, name);
    write_register(REG_XBAR, {24'h0, value});
  endtask

  task automatic set_fft_shift(logic [8:0] value, int table_id, string name);
    stream.add_setting(table_id, TAKES_AFTER_INVALID, name);
    write_invalidating(REG_FFT_SHIFT, {23'h0, value});
  endtask

  // Spectra that left after every setting named so far took effect use the last one only
  task automatic settle(int spectra);
    stream.wait_spectra(spectra);
    stream.settle();
  endtask

  // Integration: start, then wait until done
  task automatic start_integration(int count, int shift, int select);
    write_register(REG_ACC_SHIFT, shift);
    write_register(REG_ACC_COUNT, count);
    write_register(REG_ACC_CTRL, 32'h100 | select);
  endtask

  task automatic finish_integration(int count, int limit_spectra, string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + longint'(limit_spectra) * FRAME;
    stream.wait_cycles(2 * FRAME + 64);
    do begin
      repeat (40) @(negedge ring_clk);
      read_register(REG_ACC_STATUS, status);
    end while (!status[1] && cycle < deadline);
    checks++;
    if (status[1:0] !== 2'b10 || status[31:16] !== 16'(count))
      fail($sformatf("%s: ACC_STATUS %h, expected done with %0d accepted", what, status, count));
  endtask

  function automatic logic [15:0] accum_address(int sideband, int second, int pair, int word);
    return ACCUM_BASE + 16'(2048 * sideband + 1024 * second + 4 * pair + word);
  endfunction

  task automatic check_accumulations(string name, bit all_pairs);
    logic [31:0] expected[$];
    logic [31:0] words[$];
    logic [15:0] addresses[$];
    int wrong;
    read_file({"accumulations_", name, ".hex"}, ACCUM_WORDS, expected);
    for (int i = 0; i < ACCUM_WORDS; i++)
      if (all_pairs || is_checked_pair((i % 1024) / 4))
        addresses.push_back(ACCUM_BASE + 16'(i));
    ring_fast(1);
    ring.read_words(addresses, words);
    ring_fast(0);
    wrong = 0;
    foreach (addresses[i]) begin
      int index;
      index = addresses[i] - ACCUM_BASE;
      checks++;
      if (words[i] !== expected[index]) begin
        wrong++;
        if (wrong <= 6)
          fail($sformatf("accumulation %s at %h (sideband %0d, channel %0d of pair %0d, word %0d) reads %h, model %h",
                         name, addresses[i], index / 2048, (index / 1024) % 2, (index % 1024) / 4, index % 4,
                         words[i], expected[index]));
      end
    end
    if (wrong > 6)
      fail($sformatf("accumulation %s: %0d of %0d words differ from the model", name, wrong, addresses.size()));
    note($sformatf("accumulations %s: %0d words read, %0d differ", name, addresses.size(), wrong));
  endtask

  // The read executes somewhere between the request and its answer
  task automatic read_status_counts(output logic [31:0] value, output longint low, output longint high);
    int id;
    int status;
    ring.post(CMD_READ, REG_STATUS, 32'h0, id);
    ring.wait_result(id, status, value);
    low = ring.results[id].sent_core;
    high = ring.results[id].core_cycle;
    if (status != ST_OK)
      fail($sformatf("STATUS read answered %s", status_name(status)));
  endtask

  typedef struct {
    longint low;
    longint high;
    int     value;
  } status_check_t;

  status_check_t status_checks[$];

  task automatic note_invalid_count();
    logic [31:0] value;
    longint low;
    longint high;
    read_status_counts(value, low, high);
    status_checks.push_back('{low: low, high: high, value: value[15:12]});
  endtask

  // STATUS[15:12] against the invalid spectra that the events before the read imply
  function automatic void check_invalid_counts();
    foreach (status_checks[i]) begin
      int least;
      int most;
      least = stream.invalid_to_come(status_checks[i].low, status_checks[i].high, 0);
      most = stream.invalid_to_come(status_checks[i].low, status_checks[i].high, 1);
      checks++;
      if (status_checks[i].value < least || status_checks[i].value > most)
        fail($sformatf("STATUS shows %0d invalid spectra to come at cycles %0d to %0d, expected %0d to %0d",
                       status_checks[i].value, status_checks[i].low, status_checks[i].high, least, most));
    end
  endfunction

  task automatic expect_realignments(int added, string what);
    logic [31:0] value;
    longint low;
    longint high;
    read_status_counts(value, low, high);
    checks++;
    if (value[7:0] < 8'(stream.realignments) || value[7:0] > 8'(stream.realignments + stream.possible_realignments))
      fail($sformatf("%s: STATUS counts %0d realignments, expected %0d to %0d", what, value[7:0],
                     stream.realignments, stream.realignments + stream.possible_realignments));
  endtask

  task automatic read_idcode(string what);
    logic [31:0] code;
    tap.read_idcode(code);
    checks++;
    if (code !== IDCODE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, code, IDCODE));
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // Sustained streaming with the calibration sequence of the host
  task automatic test_workload();
    int count;
    count = settings[SET_COUNT_WORK];
    read_idcode("workload");
    load_table(T_CAL, 0, "cal");
    load_table(T_IDENTITY_ZERO, 0, "identity_zero");
    load_table(T_SCIENCE, 0, "science");

    // Calibration: zero weights, each combiner's first stream from one polarization's two IF slices
    set_fft_shift(settings[SET_FFT_SHIFT_WORK], -1, "work shift, bank 0 unknown");
    write_register(REG_XBAR, {24'h0, XBAR_CROSS});
    load_window("window.hex");
    load_weights("", 1);
    swap_bank(T_CAL, "calibration");
    stream.wait_valid_run(2, 20);
    settle(1);
    start_integration(count, settings[SET_ACC_SHIFT_CAL], 0);
    finish_integration(count, count + 12, "calibration");
    check_accumulations("cal", 1);

    // Science weights into the standby bank, then the swap
    set_crossbar(XBAR_IDENTITY, T_IDENTITY_ZERO, "identity, zero weights");
    settle(2);
    load_weights("weights.hex", 1);
    swap_bank(T_SCIENCE, "science");
    settle(1);
    start_integration(count, settings[SET_ACC_SHIFT_SCIENCE], 0);
    finish_integration(count, count + 12, "science");
    check_accumulations("science", 1);
    stream.wait_spectra(2);

    checks++;
    if (stream.valid_spectra < 2)
      fail("workload: fewer than two valid spectra");
    else
      $display("FIGURE cycles_per_spectrum %0.1f",
               real'(stream.last_valid_out - stream.first_valid_out) / real'(stream.valid_spectra - 1));
    check_invalid_counts();
  endtask

  // Each reset alone in mid-traffic, with an access on the first edge after it ends
  task automatic test_resets();
    int id;
    int status;
    logic [31:0] data;
    logic [31:0] weights[$];
    logic [31:0] window[$];
    logic [7:0] bytes[$];
    logic [31:0] code;

    load_table(T_RESET, 0, "reset");
    check_only_pairs();
    read_file("weights.hex", WEIGHT_WORDS, weights);
    read_file("window.hex", WINDOW_WORDS, window);

    // The same weights in both banks, since a core reset makes bank 0 active again
    load_weights("weights.hex", 0);
    load_window("window.hex");
    swap_bank(T_RESET, "weights in bank 1");
    load_weights("weights.hex", 0);
    stream.wait_valid_run(2, 20);
    settle(1);

    // Core reset: an integration running, three staged words, a request in its core handshake
    start_integration(100, settings[SET_ACC_SHIFT_SCIENCE], 0);
    for (int k = 0; k < 3; k++)
      write_register(weight_address(0, 3, k), 32'hDEAD0000 + k);
    ring.post(CMD_WRITE, REG_XBAR, {24'h0, XBAR_SWAPPED}, id);
    while (ring.pending.size() > 0 && ring.pending[0].sent_ring < 0)
      @(negedge ring_clk);
    repeat (10) @(negedge ring_clk);
    stream.reset_cycles = 2400;
    ring.wait_result(id, status, data);
    checks++;
    if (status != ST_ERROR && status != ST_OK)
      fail($sformatf("request overlapping the core reset answered %s, expected ERROR or OK", status_name(status)));

    // Ring and TAP keep working while the core is held in reset
    fork
      read_idcode("during the core reset");
      begin
        expect_status(CMD_READ, REG_VERSION, 32'h0, ST_ERROR, "read during the core reset");
        expect_status(CMD_WRITE, REG_ACC_SHIFT, 32'h5, ST_ERROR, "write during the core reset");
        for (int i = 0; i < 4; i++)
          ring.send_other(CMD_READ, 8'(1 + i), 16'h0100 + 16'(i), 32'h0000C0DE + i);
        ring.wait_quiet(10);
      end
    join
    while (stream.in_reset || stream.reset_cycles > 0)
      @(negedge core_clk);

    // An integration started at once sums valid spectra only
    note_invalid_count();
    write_when_ready(REG_ACC_SHIFT, settings[SET_ACC_SHIFT_SCIENCE]);
    write_when_ready(REG_ACC_COUNT, settings[SET_COUNT_WORK]);
    write_when_ready(REG_ACC_CTRL, 32'h100);

    // Registers back at reset, staging cleared, memories kept
    expect_register(REG_XBAR, 32'hE4, 32'hFFFF_FFFF, "XBAR after the core reset");
    expect_register(REG_FFT_SHIFT, 32'h1FF, 32'hFFFF_FFFF, "FFT_SHIFT after the core reset");
    expect_register(REG_BANK, 32'h0, 32'hFFFF_FFFF, "BANK after the core reset");
    expect_status(CMD_WRITE, weight_address(0, 3, 3), 32'hDEAD0003, ST_REFUSED, "commit after the core reset");
    for (int k = 0; k < 4; k++)
      expect_register(weight_address(0, 3, k), weights[12 + k], 32'hFFFF_FFFF, "standby weight after REFUSED commit");
    foreach (CHECKED_PAIRS[i])
      expect_register(WINDOW_BASE + 16'(CHECKED_PAIRS[i] * 8 % WINDOW_WORDS), window[CHECKED_PAIRS[i] * 8 % WINDOW_WORDS],
                      32'hFFFF_FFFF, "window word after the core reset");
    expect_realignments(0, "after the core reset");
    finish_integration(settings[SET_COUNT_WORK], settings[SET_COUNT_WORK] + 14, "integration started after the core reset");
    check_accumulations("reset", 0);

    // Ring reset within a request message, with the rest of its bytes sent while the node is in reset
    ring.wait_quiet(4);
    for (int i = 0; i < 3; i++)
      ring.send_other(CMD_WRITE, 8'(2 + i), 16'h0200 + 16'(i), 32'h5A5A0000 + i, 1);
    ring.post_silent(CMD_WRITE, REG_XBAR, {24'h0, XBAR_SAME_SLICE}, 1);
    while (ring.transmit.size() > 5)
      @(negedge ring_clk);
    bytes = '{CMD_WRITE, 8'h00, REG_XBAR[15:8], REG_XBAR[7:0], 8'h00, 8'h00, 8'h00, XBAR_CROSS};
    ring.expect_silence(CMD_WRITE, REG_XBAR, {24'h0, XBAR_CROSS});
    ring.reset(6, bytes);

    // A cut message, then a good request
    ring.wait_sent();
    bytes = '{CMD_WRITE, 8'h00, REG_XBAR[15:8], REG_XBAR[7:0], 8'h00};
    ring.send_raw(bytes, 2);
    expect_register(REG_XBAR, 32'hE4, 32'hFFFF_FFFF, "XBAR after the ring reset and the dropped messages");

    // Ring reset once the request has reached the core: performed, never answered
    ring.post(CMD_WRITE, REG_ACC_SHIFT, 32'h13, id);
    while (ring.pending.size() > 0 && ring.pending[0].sent_ring < 0)
      @(negedge ring_clk);
    repeat (11) @(negedge ring_clk);
    bytes.delete();
    ring.reset(4, bytes);
    ring.expect_silence(CMD_WRITE, REG_ACC_SHIFT, 32'h13);
    repeat (8) @(negedge ring_clk);
    for (int tries = 0; tries < 20; tries++) begin
      access(CMD_READ, REG_ACC_SHIFT, 32'h0, status, data);
      if (status != ST_BUSY)
        break;
    end
    checks++;
    if (status != ST_OK || data !== 32'h13)
      fail($sformatf("ACC_SHIFT after a ring reset in its write's handshake: %s %h, expected OK 13",
                     status_name(status), data));

    // TAP reset within a shift while the ring and the streams run
    fork
      begin
        tap.reset_in_shift(9, 3, code);
        checks++;
        if (code !== IDCODE)
          fail($sformatf("DR shift right after trst_n reads %h, expected IDCODE %h", code, IDCODE));
      end
      for (int i = 0; i < 12; i++)
        expect_register(REG_VERSION, 32'hAED00100 | TAPS, 32'hFFFF_FFFF, "VERSION during the TAP reset");
    join
    stream.wait_spectra(3);
    check_invalid_counts();
  endtask

  // Ring protocol, register map and staging, with the streams running
  task automatic test_ring();
    logic [15:0] unmapped[$] = '{16'h0009, 16'h0FFF, 16'h1800, 16'h2800, 16'h3000, 16'h5000, 16'h8000, 16'hFFFF};
    logic [15:0] read_only[$] = '{REG_VERSION, REG_ACC_STATUS, REG_STATUS, ACCUM_BASE, ACCUM_BASE + 16'h0FFF};
    logic [7:0] unknown[$] = '{8'h00, 8'h03, 8'h0F, 8'h7F};
    int first;
    int second;
    int status;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [7:0] bytes[$];

    // Reset values and writable bits
    expect_register(REG_VERSION, 32'hAED00100 | TAPS, 32'hFFFF_FFFF, "VERSION");
    expect_register(REG_XBAR, 32'hE4, 32'hFFFF_FFFF, "XBAR at reset");
    expect_register(REG_FFT_SHIFT, 32'h1FF, 32'hFFFF_FFFF, "FFT_SHIFT at reset");
    expect_register(REG_ACC_SHIFT, 32'h0, 32'hFFFF_FFFF, "ACC_SHIFT at reset");
    expect_register(REG_ACC_COUNT, 32'h1, 32'hFFFF_FFFF, "ACC_COUNT at reset");
    expect_register(REG_ACC_CTRL, 32'h0, 32'hFFFF_FFFF, "ACC_CTRL at reset");
    expect_register(REG_ACC_STATUS, 32'h0, 32'hFFFF_FFFF, "ACC_STATUS at reset");
    expect_register(REG_BANK, 32'h0, 32'hFFFF_FFFF, "BANK at reset");
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_0F00, "STATUS BIST bit and unused bits at reset");
    expect_realignments(0, "at reset");
    write_register(REG_XBAR, 32'hFFFF_FFFF);
    expect_register(REG_XBAR, 32'hFF, 32'hFFFF_FFFF, "XBAR written with ones");
    write_register(REG_XBAR, 32'h0000_0127);
    expect_register(REG_XBAR, 32'h27, 32'hFFFF_FFFF, "XBAR written with 0x127");
    write_invalidating(REG_FFT_SHIFT, 32'hFFFF_FE5A);
    expect_register(REG_FFT_SHIFT, 32'h05A, 32'hFFFF_FFFF, "FFT_SHIFT written with 0xFFFFFE5A");
    write_register(REG_ACC_SHIFT, 32'hFFFF_FFF5);
    expect_register(REG_ACC_SHIFT, 32'h15, 32'hFFFF_FFFF, "ACC_SHIFT written with ones");
    write_register(REG_ACC_COUNT, 32'hFFFF_ABCD);
    expect_register(REG_ACC_COUNT, 32'hABCD, 32'hFFFF_FFFF, "ACC_COUNT written with 0xFFFFABCD");
    write_register(REG_ACC_CTRL, 32'hFFFF_FEFE);
    expect_register(REG_ACC_CTRL, 32'h2, 32'hFFFF_FFFF, "ACC_CTRL written without START");
    write_register(REG_BANK, 32'hFFFF_FFFE);
    expect_register(REG_BANK, 32'h0, 32'hFFFF_FFFF, "BANK after a write without a swap");

    // Unmapped, read-only and unknown
    foreach (unmapped[i])
      expect_status(CMD_READ, unmapped[i], 32'h0, ST_ERROR, "unmapped read");
    expect_status(CMD_WRITE, 16'h0009, 32'h1, ST_ERROR, "unmapped write");
    foreach (read_only[i])
      expect_status(CMD_WRITE, read_only[i], 32'h1, ST_ERROR, "write to a read-only location");
    expect_status(CMD_READ, ACCUM_BASE + 16'h0FFF, 32'h0, ST_OK, "accumulation read");
    foreach (unknown[i])
      expect_status(unknown[i], REG_XBAR, 32'h0, ST_ERROR, "unknown command");
    expect_register(REG_XBAR, 32'h27, 32'hFFFF_FFFF, "XBAR after unknown commands");

    // Staging
    expect_status(CMD_WRITE, weight_address(0, 10, 3), 32'h33, ST_REFUSED, "commit with nothing staged");
    for (int k = 0; k < 4; k++)
      write_register(weight_address(0, 10, k), 32'h1000_0000 + k);
    for (int k = 0; k < 4; k++)
      expect_register(weight_address(0, 10, k), 32'h1000_0000 + k, 32'hFFFF_FFFF, "standby weight read back");
    write_register(weight_address(0, 10, 0), 32'h2000_0000);
    write_register(weight_address(0, 10, 2), 32'h2000_0002);
    expect_status(CMD_WRITE, weight_address(0, 10, 3), 32'h2000_0003, ST_REFUSED, "commit without word 1");
    expect_status(CMD_WRITE, weight_address(0, 10, 3), 32'h2000_0003, ST_REFUSED, "commit after a commit attempt");
    for (int k = 0; k < 4; k++)
      expect_register(weight_address(0, 10, k), 32'h1000_0000 + k, 32'hFFFF_FFFF, "weight kept after REFUSED");
    expect_status(CMD_WRITE, WINDOW_BASE + 16'd21, 32'h3000_0001, ST_REFUSED, "window commit alone");
    write_register(WINDOW_BASE + 16'd20, 32'h3000_0000);
    write_invalidating(WINDOW_BASE + 16'd21, 32'h3000_0001);
    expect_register(WINDOW_BASE + 16'd20, 32'h3000_0000, 32'hFFFF_FFFF, "window half 0 read back");
    expect_register(WINDOW_BASE + 16'd21, 32'h3000_0001, 32'hFFFF_FFFF, "window half 1 read back");

    // The staged words serve whichever memory commits
    for (int k = 0; k < 3; k++)
      write_register(weight_address(1, 20, k), 32'h4000_0000 + k);
    write_invalidating(WINDOW_BASE + 16'd41, 32'h4444_0001);
    expect_register(WINDOW_BASE + 16'd40, 32'h4000_0000, 32'hFFFF_FFFF, "window half 0 from staged weight word 0");
    expect_register(WINDOW_BASE + 16'd41, 32'h4444_0001, 32'hFFFF_FFFF, "window half 1");
    expect_status(CMD_WRITE, weight_address(1, 20, 3), 32'h4000_0003, ST_REFUSED, "weight commit after a window commit");
    write_register(WINDOW_BASE + 16'd60, 32'h5000_0000);
    expect_status(CMD_WRITE, weight_address(1, 21, 3), 32'h5000_0003, ST_REFUSED, "weight commit with only word 0 staged");

    // A second request while one is held in the core handshake is answered BUSY at once
    ring.outstanding_limit = 2;
    ring.watch = 0;
    ring.post(CMD_READ, REG_VERSION, 32'h0, first);
    while (ring.pending.size() > 0 && ring.pending[0].sent_ring < 0)
      @(negedge ring_clk);
    repeat (8) @(negedge ring_clk);
    core_hold = 1;
    ring.post(CMD_READ, REG_XBAR, 32'h0, second);
    ring.wait_result(second, status, data);
    checks++;
    if (status != ST_BUSY || ring.results.exists(first))
      fail($sformatf("second request with the first held answered %s, first answered: %0d", status_name(status),
                     ring.results.exists(first)));
    repeat (20) @(negedge ring_clk);
    core_hold = 0;
    ring.watch = 1;
    ring.wait_result(first, status, data);
    ring.outstanding_limit = 1;
    checks++;
    if (status != ST_OK || data !== (32'hAED00100 | TAPS))
      fail($sformatf("held request answered %s %h", status_name(status), data));

    // Back-to-back traffic for other nodes with requests for this node among it
    for (int i = 0; i < 36; i++) begin
      if (i % 9 == 4) begin
        int id;
        ring.outstanding_limit = 8;
        ring.post(CMD_READ, i % 2 ? REG_XBAR : REG_ACC_COUNT, 32'h0, id);
      end else if (i % 7 == 3)
        ring.send_other(8'h90 | 8'(i % 3), 8'h00, 16'h7000 + 16'(i), 32'hA000_0000 + i);
      else
        ring.send_other(i % 2 ? CMD_READ : CMD_WRITE, 8'(1 + i % 6), 16'h7000 + 16'(i), 32'hB000_0000 + i);
    end
    ring.wait_quiet(40);
    ring.outstanding_limit = 1;
    checks++;
    if (!ring.expectations_met())
      fail("back-to-back traffic: messages missing on ring_out");

    // Two requests for this node back to back: the second is OK or BUSY, never lost
    ring.outstanding_limit = 2;
    ring.post(CMD_READ, REG_XBAR, 32'h0, first);
    ring.post(CMD_READ, REG_ACC_COUNT, 32'h0, second);
    ring.wait_result(first, status, data);
    checks++;
    if (status != ST_OK || data !== 32'h27)
      fail($sformatf("first of two requests answered %s %h", status_name(status), data));
    ring.wait_result(second, status, data);
    if (!(status == ST_BUSY || status == ST_OK && data === 32'hABCD))
      fail($sformatf("second of two requests answered %s %h", status_name(status), data));
    ring.outstanding_limit = 1;

    // Messages of other lengths are dropped, for this node and for others
    ring.wait_quiet(4);
    bytes = '{CMD_WRITE, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
    ring.send_raw(bytes, 1);
    bytes = '{CMD_WRITE, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h1B, 8'h1B};
    ring.send_raw(bytes, 1);
    bytes = '{CMD_WRITE, 8'h03, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
    ring.send_raw(bytes, 1);
    bytes = '{CMD_WRITE};
    ring.send_raw(bytes, 1);
    bytes = '{CMD_WRITE, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h2B,
              CMD_WRITE, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h3B};
    ring.send_raw(bytes, 1);
    expect_register(REG_XBAR, 32'h27, 32'hFFFF_FFFF, "XBAR after messages of other lengths");

    write_register(REG_XBAR, {24'h0, XBAR_IDENTITY});
    expect_realignments(0, "end of the ring run");
    stream.wait_spectra(2);
    check_invalid_counts();
  endtask

  // Bank swap, noise gating, writes while streaming and full scale
  task automatic wait_noise_phase(int phase);
    do
      stream.wait_cycles(1);
    while (!(stream.position == 0 && stream.frame_number % stream.noise_period == phase));
  endtask

  task automatic test_review();
    logic [31:0] weights[$];
    logic [31:0] value;
    logic [31:0] status;
    longint boundary;

    load_table(T_SCIENCE, 0, "science");
    load_table(T_EDIT, 0, "edit");
    load_table(T_FULL, 1, "full");
    check_only_pairs();
    read_file("weights.hex", WEIGHT_WORDS, weights);

    set_fft_shift(settings[SET_FFT_SHIFT_WORK], -1, "work shift, bank 0 unknown");
    load_weights("weights.hex", 0);
    load_window("window.hex");
    swap_bank(T_SCIENCE, "weights in bank 1");
    load_weights("weights.hex", 0);
    stream.wait_valid_run(2, 20);
    settle(1);

    // Noise toggling: on-only and off-only integrations started at several phases
    stream.noise_period = settings[SET_NOISE_PERIOD];
    stream.noise_on = settings[SET_NOISE_ON];
    stream.noise_mixed = settings[SET_NOISE_MIXED];
    stream.wait_spectra(5);
    start_integration(settings[SET_COUNT_ON], settings[SET_ACC_SHIFT_SCIENCE], 1);
    finish_integration(settings[SET_COUNT_ON], 40, "on-only");
    check_accumulations("on", 0);
    wait_noise_phase(2);
    start_integration(settings[SET_COUNT_OFF], settings[SET_ACC_SHIFT_SCIENCE], 2);
    finish_integration(settings[SET_COUNT_OFF], 40, "off-only from an on phase");
    check_accumulations("off", 0);
    wait_noise_phase(10);
    start_integration(settings[SET_COUNT_ON], settings[SET_ACC_SHIFT_SCIENCE], 1);
    do begin
      repeat (40) @(negedge ring_clk);
      read_register(REG_ACC_STATUS, status);
    end while (status[31:16] == 0 && !status[1]);
    checks++;
    if (status[1:0] !== 2'b01 || status[31:16] !== 16'd1)
      fail($sformatf("on-only integration after its first accepted spectrum: ACC_STATUS %h", status));
    write_register(REG_ACC_CTRL, 32'h101);
    finish_integration(settings[SET_COUNT_ON], 40, "on-only restarted");
    check_accumulations("on", 0);
    wait_noise_phase(12);
    start_integration(settings[SET_COUNT_OFF], settings[SET_ACC_SHIFT_SCIENCE], 2);
    finish_integration(settings[SET_COUNT_OFF], 40, "off-only from an off phase");
    check_accumulations("off", 0);
    stream.noise_period = 0;
    stream.noise_level = 0;

    // A standby write between a swap request and the boundary is BUSY and writes nothing
    stream.wait_spectra(5);
    for (int k = 0; k < 3; k++)
      write_register(weight_address(0, 1, k), 32'h7FFF_8000 + k);
    stream.wait_spectra(1);
    boundary = cycle;
    stream.add_setting(T_SCIENCE, TAKES_AT_BOUNDARY, "bank 0");
    write_register(REG_BANK, 32'h1);
    expect_status(CMD_WRITE, weight_address(0, 1, 3), 32'h7FFF_8003, ST_BUSY, "standby weight commit with a swap pending");
    expect_status(CMD_WRITE, weight_address(0, 1, 0), 32'h7FFF_8000, ST_BUSY, "standby weight word with a swap pending");
    read_register(REG_BANK, value);
    if (cycle - boundary < 900) begin
      checks++;
      if (value[1:0] !== 2'b11)
        fail($sformatf("BANK reads %h with a swap pending, expected 3", value));
    end else
      note("BANK read came too late to see the pending swap");
    do
      read_register(REG_BANK, value);
    while (value[0]);
    checks++;
    if (value[1:0] !== 2'b00)
      fail($sformatf("BANK reads %h after the swap, expected 0", value));
    for (int k = 0; k < 4; k++)
      expect_register(weight_address(0, 1, k), weights[4 + k], 32'hFFFF_FFFF, "bank 1 weight after the BUSY writes");

    // Two swap requests within one spectrum make one swap
    stream.wait_spectra(1);
    stream.add_setting(T_SCIENCE, TAKES_AT_BOUNDARY, "bank 1");
    write_register(REG_BANK, 32'h1);
    write_register(REG_BANK, 32'h1);
    do
      read_register(REG_BANK, value);
    while (value[0]);
    checks++;
    if (value[1:0] !== 2'b10)
      fail($sformatf("BANK reads %h after two swap requests, expected 2", value));
    for (int k = 0; k < 4; k++)
      expect_register(weight_address(0, 1, k), weights[4 + k], 32'hFFFF_FFFF, "bank 0 weight after the BUSY writes");
    settle(2);

    // FFT_SHIFT and a window word written while streaming, then an integration at once
    stream.add_setting(T_EDIT, TAKES_AFTER_INVALID, "edited window and shift");
    write_invalidating(REG_FFT_SHIFT, settings[SET_FFT_SHIFT_EDIT]);
    write_register(16'(settings[SET_EDIT_ADDRESS]), settings[SET_EDIT_LOW]);
    write_invalidating(16'(settings[SET_EDIT_ADDRESS] + 1), settings[SET_EDIT_HIGH]);
    note_invalid_count();
    start_integration(settings[SET_COUNT_WORK], settings[SET_ACC_SHIFT_SCIENCE], 0);
    finish_integration(settings[SET_COUNT_WORK], settings[SET_COUNT_WORK] + 14, "after writes while streaming");
    check_accumulations("edit", 0);

    // Full-scale input, no FFT scaling, products summed unshifted
    stream.current_set = 1;
    stream.wait_spectra(1);
    stream.add_setting(T_FULL, TAKES_AFTER_INVALID, "full scale");
    write_invalidating(REG_FFT_SHIFT, 32'h0);
    start_integration(settings[SET_COUNT_FULL], 0, 0);
    finish_integration(settings[SET_COUNT_FULL], settings[SET_COUNT_FULL] + 14, "full scale");
    check_accumulations("full", 0);
    stream.wait_spectra(1);
    check_invalid_counts();
  endtask

  // Every crossbar pairing class, then frame pulses late, early and missing
  task automatic wait_position(int position);
    do
      stream.wait_cycles(1);
    while (stream.position != position);
  endtask

  task automatic crossbar_class(logic [7:0] value, int table_id, string name);
    int compared;
    set_crossbar(value, table_id, name);
    settle(2);
    compared = stream.compared_spectra;
    stream.wait_spectra(2);
    checks++;
    if (stream.compared_spectra < compared + 2)
      fail($sformatf("crossbar %s: %0d spectra matched the model, expected 2", name, stream.compared_spectra - compared));
  endtask

  task automatic test_crossbar();
    int compared;
    load_table(T_SCIENCE, 0, "science");
    load_table(T_SWAPPED, 0, "swapped");
    load_table(T_CROSS, 0, "cross");
    load_table(T_SAME, 0, "same");
    check_only_pairs();

    set_fft_shift(settings[SET_FFT_SHIFT_WORK], -1, "work shift, bank 0 unknown");
    load_weights("weights.hex", 0);
    load_window("window.hex");
    swap_bank(T_SCIENCE, "weights in bank 1");
    stream.wait_valid_run(2, 20);
    settle(1);

    crossbar_class(XBAR_SWAPPED, T_SWAPPED, "swapped within each polarization");
    crossbar_class(XBAR_CROSS, T_CROSS, "across polarizations");
    crossbar_class(XBAR_SAME_SLICE, T_SAME, "both streams from one slice");
    crossbar_class(XBAR_IDENTITY, T_SCIENCE, "identity");

    // Missing pulse: nothing changes
    wait_position(300);
    stream.skip_pulses = 1;
    compared = stream.invalid_spectra;
    stream.wait_spectra(4);
    checks++;
    if (stream.invalid_spectra != compared)
      fail("a missing frame pulse made spectra invalid");
    expect_realignments(0, "after a missing pulse");

    // Late pulse: the frame without a pulse ends after 5 samples
    wait_position(300);
    stream.skip_pulses = 1;
    stream.pulse_at = 5;
    wait_position(100);
    note_invalid_count();
    stream.wait_valid_run(2, 14);
    expect_realignments(1, "after a late pulse");

    // Early pulse at position 1000
    wait_position(300);
    stream.pulse_at = 1000;
    wait_position(100);
    note_invalid_count();
    stream.wait_valid_run(2, 14);
    expect_realignments(2, "after an early pulse");
    check_invalid_counts();
  endtask


  // Memory BIST through the TAP, with every macro good and with one stuck bit
  task automatic run_bist(input string what, output logic [63:0] result);
    logic [3:0] captured;
    logic [31:0] value;
    logic [31:0] code;
    longint started;
    longint low;
    longint high;
    longint last_running;
    bit seen_running;
    int span;

    stream.add_setting(-1, TAKES_ANYTIME, {"memories under test, ", what});
    started = cycle;
    span = stream.open_event(started);
    tap.shift_ir(IR_MBIST_RUN, captured);
    stream.add_cut(started, cycle + 16, 0);
    stream.set_quiet(cycle + 16, -1);
    seen_running = 0;
    last_running = started;
    fork
      begin
        tap.reset_in_shift(7, 2, code);
        checks++;
        if (code !== IDCODE)
          fail($sformatf("%s: DR shift after trst_n during BIST reads %h", what, code));
      end
      begin
        do begin
          read_status_counts(value, low, high);
          if (value[8]) begin
            if (!seen_running) begin
              expect_status(CMD_READ, WINDOW_BASE, 32'h0, ST_BUSY, "window read during BIST");
              expect_status(CMD_WRITE, weight_address(0, 0, 0), 32'h0, ST_BUSY, "weight write during BIST");
              expect_status(CMD_READ, weight_address(1, 9, 2), 32'h0, ST_BUSY, "weight read during BIST");
              expect_status(CMD_READ, ACCUM_BASE + 16'h0123, 32'h0, ST_BUSY, "accumulation read during BIST");
              expect_register(REG_VERSION, 32'hAED00100 | TAPS, 32'hFFFF_FFFF, "VERSION during BIST");
            end
            seen_running = 1;
            last_running = low;
          end
          repeat (150) @(negedge ring_clk);
        end while ((value[8] || !seen_running) && cycle - started < 400000);
      end
    join
    checks++;
    if (!seen_running)
      fail($sformatf("%s: STATUS never showed BIST running", what));
    stream.set_quiet(stream.quiet_low, last_running);
    stream.close_event(span, high);
    stream.add_event(last_running, high, 1);

    tap.shift_ir(IR_MBIST_STATUS, captured);
    tap.shift_dr(BIST_BITS, 64'h0, result);
    note($sformatf("%s: MBIST_STATUS %h after %0d core cycles", what, result[BIST_BITS - 1:0], high - started));
    checks++;
    if (result[4:0] !== 5'h1F)
      fail($sformatf("%s: MBIST_STATUS done bits %b", what, result[4:0]));
  endtask

  task automatic bist_fault(string path, int bit_number, string what);
    logic [63:0] result;
    logic [63:0] expected;
    dbe_mem_fault_pkg::fault_path = path;
    dbe_mem_fault_pkg::fault_addr = 77;
    dbe_mem_fault_pkg::fault_bit = 13;
    dbe_mem_fault_pkg::fault_value = 1'b1;
    run_bist(what, result);
    expected = '0;
    expected[bit_number] = 1'b1;
    checks++;
    if (result[BIST_BITS - 1:5] !== expected[BIST_BITS - 1:5])
      fail($sformatf("%s: MBIST_STATUS fail bits %h, expected %h", what, result[BIST_BITS - 1:5],
                     expected[BIST_BITS - 1:5]));
    dbe_mem_fault_pkg::fault_path = "";
  endtask

  task automatic test_bist();
    logic [63:0] result;

    load_table(T_RESET, 0, "reset");
    check_only_pairs();
    read_idcode("before BIST");

    run_bist("BIST with good macros", result);
    checks++;
    if (result[BIST_BITS - 1:5] !== '0)
      fail($sformatf("BIST with good macros: fail bits %h", result[BIST_BITS - 1:5]));
    bist_fault(FAULT_TOP_PATH, FAULT_TOP_BIT, "BIST with a stuck bit in the window memory of tap 1");
    void'($value$plusargs("fault_path=%s", fault_path));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    bist_fault(fault_path, fault_bit, {"BIST with a stuck bit in ", fault_path});

    // The host reloads the windows and both weight banks and resets the core before streaming
    load_weights("weights.hex", 0);
    swap_bank(-1, "weights in the other bank");
    load_weights("weights.hex", 0);
    load_window("window.hex");
    stream.add_setting(T_RESET, TAKES_AFTER_INVALID, "reloaded after BIST");
    stream.core_reset(64);
    note_invalid_count();
    stream.wait_valid_run(3, 16);
    stream.wait_spectra(1);
    check_invalid_counts();
  endtask

  // Run
  initial begin
    string test;
    real limit_us;

    if (!$value$plusargs("test=%s", test))
      test = "workload";

    // Watchdog at about twice each run's length
    case (test)
      "workload": limit_us = 1300.0;
      "review": limit_us = 600.0;
      "bist": limit_us = 400.0;
      "ring": limit_us = 60.0;
      default: limit_us = 300.0;
    endcase
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test, limit_us));
        finish_bench(test);
      end
      begin
        wait (ring.stalled);
        fail("the ring node stopped answering");
        finish_bench(test);
      end
    join_none

    #0.1;
    load_cases();
    wait (ring_rst_n === 1'b1 && trst_n === 1'b1 && core_rst_n === 1'b1);
    stream.wait_cycles(40);

    case (test)
      "workload": test_workload();
      "resets": test_resets();
      "ring": test_ring();
      "review": test_review();
      "crossbar": test_crossbar();
      "bist": test_bist();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_bench(test);
  end

  task automatic finish_bench(string test);
    stream.summary();
    note($sformatf("ring: %0d responses, %0d messages forwarded, %0d busy retries, %0d to %0d ring cycles from request to response",
                   ring.answered, ring.forwarded, ring.busy_retries, ring.latency_least, ring.latency_most));
    if (!ring.expectations_met())
      fail($sformatf("ring: %0d forwarded messages and %0d requests never came back", ring.forward_expect.size(),
                     ring.pending.size()));
    note($sformatf("%s: %0d checks, %0d errors, %0d core cycles", test, checks, errors, cycle));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

endmodule
