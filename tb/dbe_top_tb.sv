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
  localparam int SET_COUNT_FLAGS = 14;
  localparam int SET_RESTART_A = 15;
  localparam int SET_RESTART_B = 16;
  localparam int SETTINGS = 17;

  // Stimulus sets
  localparam int S_NORMAL = 0;
  localparam int S_FULL = 1;
  localparam int S_QUIET = 2;
  localparam int S_SINGLE = 3;

  // Runs of flags.hex: quiet, then full scale on stream 0 to 3
  localparam int FLAG_RUNS = 5;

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
  localparam int T_QUIET = 9;
  localparam int T_RESTART_A = 10;
  localparam int T_RESTART_B = 11;
  localparam int T_SINGLE = 12;

  // Macros given a stuck bit, by instance name, and their MBIST_STATUS fail bits
  localparam string FAULT_TOP_PATH = "u_window.g_tap[1].u_sram";
  localparam int FAULT_TOP_BIT = 5 + 1;
  localparam string FAULT_SLICE_PATH = "u_slice2.u_reorder.g_bank[1].u_sram";
  localparam int FAULT_SLICE_BIT = 5 + TOP_MACROS + 6 * 2 + 5;

  // Macros of every slice at once, with their number within a slice
  localparam string FAULT_STAGE2_PATH = "u_fft.u_stage2.u_sram";
  localparam int FAULT_STAGE2_MACRO = 3;
  localparam string FAULT_DELAY1_PATH = "u_pfb.g_delay[1].u_sram";
  localparam int FAULT_DELAY1_MACRO = 1;
  string fault_path = FAULT_SLICE_PATH;
  int    fault_bit = FAULT_SLICE_BIT;

  // A FLAGS bit set by a channel 257 leaving on sb_* may show this many cycles before or after it
  localparam int FLAG_EARLY = 4;
  localparam int FLAG_LATE = 24;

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

  // A test may hold ring_clk low after a falling edge and let it rise at a time of its choosing
  bit ring_paused = 0;
  bit ring_stopped = 0;

  initial begin
    #1.3;
    forever begin
      ring_clk = 1;
      #(ring_period / 2.0);
      ring_clk = 0;
      #(ring_period / 2.0);
      ring_stopped = ring_paused;
      wait (!ring_paused);
      ring_stopped = 0;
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
  logic        test_mode = 0;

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
    .test_mode      (test_mode),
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
  logic [31:0] flags_xbar [FLAG_RUNS];
  logic [31:0] flags_shift [FLAG_RUNS];
  logic [31:0] flags_spectra [FLAG_RUNS];
  logic [31:0] flags_summed [FLAG_RUNS];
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
    read_file("settings.hex", SETTINGS, words);
    foreach (words[i])
      settings[i] = words[i];
    read_file("flags.hex", 4 * FLAG_RUNS, words);
    for (int k = 0; k < FLAG_RUNS; k++) begin
      flags_xbar[k] = words[4 * k];
      flags_shift[k] = words[4 * k + 1];
      flags_spectra[k] = words[4 * k + 2];
      flags_summed[k] = words[4 * k + 3];
    end
    stream.load_stimulus(S_NORMAL, {CASES, "stimulus_normal.hex"}, 8);
    stream.load_stimulus(S_FULL, {CASES, "stimulus_full.hex"}, 1);
    stream.load_stimulus(S_QUIET, {CASES, "stimulus_quiet.hex"}, 1);
    for (int k = 0; k < 4; k++)
      stream.load_stimulus(S_SINGLE + k, {CASES, $sformatf("stimulus_single%0d.hex", k)}, 1);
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

  // STATUS read whose request starts at one phase of core_clk: ring_clk is held low, then rises a
  // quarter period after the falling edge that ends cycle start. Every edge of the read then keeps
  // that phase, so its core access lands the same number of cycles after start, whatever start is.
  task automatic read_status_released(input longint start, output logic [31:0] value, output longint low,
                                      output longint high);
    int id;
    int status;
    ring.wait_quiet(2);
    ring_paused = 1;
    wait (ring_stopped);
    if (cycle >= start)
      fail($sformatf("STATUS read due from cycle %0d, but ring_clk stopped only at cycle %0d", start, cycle));
    while (cycle < start)
      @(negedge core_clk);
    #(core_period / 4.0);
    ring.post(CMD_READ, REG_STATUS, 32'h0, id);
    ring_paused = 0;
    ring.wait_result(id, status, value);
    low = ring.results[id].sent_core;
    high = ring.results[id].core_cycle;
    if (status != ST_OK)
      fail($sformatf("STATUS read answered %s", status_name(status)));
  endtask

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

  // A write or read that executes somewhere between its request and its answer
  task automatic access_timed(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                              output int status, output logic [31:0] value, output longint low, output longint high);
    int id;
    ring.post(command, address, data, id);
    ring.wait_result(id, status, value);
    low = ring.results[id].sent_core;
    high = ring.results[id].core_cycle;
  endtask

  task automatic read_flags(output logic [31:0] value, output longint low, output longint high);
    int status;
    access_timed(CMD_READ, REG_FLAGS, 32'h0, status, value, low, high);
    if (status != ST_OK)
      fail($sformatf("FLAGS read answered %s", status_name(status)));
  endtask

  task automatic expect_flags(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    longint low;
    longint high;
    read_flags(value, low, high);
    checks++;
    note($sformatf("%s: FLAGS %03h", what, value));
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: FLAGS reads %03h, expected %03h (mask %03h)", what, value, expected, mask));
  endtask

  // An invalidating write that retries while the core is still in reset
  task automatic write_invalidating_when_ready(logic [15:0] address, logic [31:0] data);
    int status;
    logic [31:0] value;
    longint low;
    longint high;
    for (int tries = 0; tries < 40; tries++) begin
      access_timed(CMD_WRITE, address, data, status, value, low, high);
      if (status == ST_OK) begin
        stream.add_event(low, high, 1);
        return;
      end
    end
    fail($sformatf("write of %h never answered OK", address));
  endtask

  // The next frame takes its samples from another stimulus set, from its first sample on
  task automatic next_frame_set(int set);
    wait_position(FRAME - 1);
    stream.current_set = set;
  endtask

  // The first valid spectrum that began to leave after a cycle must match a table
  task automatic expect_first_valid(longint after, int table_id, int limit_spectra, string what);
    int index;
    int start;
    start = stream.spectra_out;
    index = stream.first_valid_after(after);
    while (index < 0 && stream.spectra_out - start < limit_spectra) begin
      @(negedge core_clk);
      index = stream.first_valid_after(after);
    end
    checks++;
    if (index < 0)
      fail($sformatf("%s: no valid spectrum within %0d spectra", what, limit_spectra));
    else if (stream.valid_log[index].table_id != table_id)
      fail($sformatf("%s: the first valid spectrum (frame %0d, channel 0 at cycle %0d) matched %s", what,
                     stream.valid_log[index].frame, stream.valid_log[index].start,
                     stream.valid_log[index].table_id < 0 ? "no table" : stream.table_name[stream.valid_log[index].table_id]));
    else
      note($sformatf("%s: frame %0d, channel 0 at cycle %0d, matches %s", what, stream.valid_log[index].frame,
                     stream.valid_log[index].start, stream.table_name[table_id]));
  endtask

  // Core reset of some cycles starting at a frame position; returns the cycle of the release
  task automatic reset_at(input int position, input int cycles, output longint released);
    wait_position(position);
    stream.core_reset(cycles);
    released = cycle;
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

    // Bank 0 held unloaded weights until the swap
    write_register(REG_FLAGS, FLAGS_ALL);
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

    expect_flags(32'h0, FLAGS_ALL, "workload, which saturates nothing");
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
        expect_register(REG_VERSION, VERSION, 32'hFFFF_FFFF, "VERSION during the TAP reset");
    join
    stream.wait_spectra(3);
    check_invalid_counts();
  endtask

  // Ring protocol, register map and staging, with the streams running
  task automatic test_ring();
    logic [15:0] unmapped[$] = '{16'h000A, 16'h000F, 16'h0FFF, 16'h1800, 16'h2800, 16'h3000, 16'h5000, 16'h8000, 16'hFFFF};
    logic [15:0] read_only[$] = '{REG_VERSION, REG_ACC_STATUS, REG_STATUS, ACCUM_BASE, ACCUM_BASE + 16'h0FFF};
    logic [7:0] unknown[$] = '{8'h00, 8'h03, 8'h0F, 8'h7F};
    int first;
    int second;
    int status;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [7:0] bytes[$];

    // Reset values and writable bits
    expect_register(REG_VERSION, VERSION, 32'hFFFF_FFFF, "VERSION");
    expect_register(REG_XBAR, 32'hE4, 32'hFFFF_FFFF, "XBAR at reset");
    expect_register(REG_FFT_SHIFT, 32'h1FF, 32'hFFFF_FFFF, "FFT_SHIFT at reset");
    expect_register(REG_ACC_SHIFT, 32'h0, 32'hFFFF_FFFF, "ACC_SHIFT at reset");
    expect_register(REG_ACC_COUNT, 32'h1, 32'hFFFF_FFFF, "ACC_COUNT at reset");
    expect_register(REG_ACC_CTRL, 32'h0, 32'hFFFF_FFFF, "ACC_CTRL at reset");
    expect_register(REG_ACC_STATUS, 32'h0, 32'hFFFF_FFFF, "ACC_STATUS at reset");
    expect_register(REG_BANK, 32'h0, 32'hFFFF_FFFF, "BANK at reset");
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_0F00, "STATUS BIST bit and unused bits at reset");
    expect_register(REG_FLAGS, 32'h0, 32'hFFFF_FFFF, "FLAGS at reset");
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
    write_register(REG_FLAGS, 32'hFFFF_FFFF);
    expect_register(REG_FLAGS, 32'h0, 32'hFFFF_FF00, "FLAGS unused and alignment bits after writing ones");

    // Unmapped, read-only and unknown
    foreach (unmapped[i])
      expect_status(CMD_READ, unmapped[i], 32'h0, ST_ERROR, "unmapped read");
    expect_status(CMD_WRITE, 16'h000A, 32'h1, ST_ERROR, "unmapped write");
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
    if (status != ST_OK || data !== VERSION)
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

    // STATUS about every frame start after FFT_SHIFT writes
    status_sweep();
    stream.wait_valid_run(2, 16);
    check_invalid_counts();
  endtask

  // STATUS read about the frame starts that follow FFT_SHIFT writes. Each write is placed 300
  // cycles into a frame, and one read is aimed at each of the next TAPS + 2 frame starts, while
  // the count still falls by one at each. Over the writes, every one of these frame starts meets
  // a read at every offset of the sweep.
  localparam int STATUS_SWEEP_FIRST = -15;
  localparam int STATUS_SWEEP_LAST = 4;
  localparam int STATUS_SWEEP = STATUS_SWEEP_LAST - STATUS_SWEEP_FIRST + 1;

  // Core cycles from the release of a timed read to its access. The node takes the request ten
  // ring cycles after the release; the seven core cycles of the synchronizer and the register
  // read were measured on this bench.
  function automatic int status_reach();
    return int'($floor(10.0 * ring_period / core_period)) + 7;
  endfunction

  task automatic status_sweep();
    logic [31:0] value;
    longint low;
    longint high;
    longint frame_start;
    int counts[TAPS + 2][STATUS_SWEEP];

    for (int write = 0; write < STATUS_SWEEP; write++) begin
      wait_position(300);
      frame_start = stream.frames[$].start;
      write_invalidating(REG_FFT_SHIFT, 32'h0);
      for (int k = 0; k < TAPS + 2; k++) begin
        int index;
        index = (write + k) % STATUS_SWEEP;
        read_status_released(frame_start + (k + 1) * FRAME + STATUS_SWEEP_FIRST + index - status_reach(),
                             value, low, high);
        status_checks.push_back('{low: low, high: high, value: value[15:12]});
        counts[k][index] = value[15:12];
      end
    end

    for (int k = 0; k < TAPS + 2; k++) begin
      string line;
      line = "";
      for (int index = 0; index < STATUS_SWEEP; index++)
        line = {line, $sformatf(" %0d", counts[k][index])};
      note($sformatf("STATUS at frame start %0d after a write, access %0d to %0d cycles about it:%s", k + 1,
                     STATUS_SWEEP_FIRST, STATUS_SWEEP_LAST, line));
    end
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
    expect_flags(32'h0, FLAGS_ALIGNMENT, "crossbar classes");
    wait_position(300);
    stream.skip_pulses = 1;
    compared = stream.invalid_spectra;
    stream.wait_spectra(4);
    checks++;
    if (stream.invalid_spectra != compared)
      fail("a missing frame pulse made spectra invalid");
    expect_realignments(0, "after a missing pulse");
    expect_flags(32'h0, FLAGS_ALIGNMENT, "after a missing pulse");

    // Late pulse: the frame without a pulse ends after 5 samples
    wait_position(300);
    stream.skip_pulses = 1;
    stream.pulse_at = 5;
    wait_position(100);
    note_invalid_count();
    stream.wait_valid_run(2, 14);
    expect_realignments(1, "after a late pulse");
    expect_flags(32'h0, FLAGS_ALIGNMENT, "after a frame of 5 samples");

    // Early pulse at position 1000
    wait_position(300);
    stream.pulse_at = 1000;
    wait_position(100);
    note_invalid_count();
    stream.wait_valid_run(2, 14);
    expect_realignments(2, "after an early pulse");
    expect_flags(32'h0, FLAGS_ALIGNMENT, "after a frame of 1000 samples");

    // Frames of one sample. The first pair cuts a spectrum that an integration has accepted, so
    // the integration restarts and must still sum eight valid spectra.
    start_integration(settings[SET_COUNT_WORK], settings[SET_ACC_SHIFT_SCIENCE], 0);
    stream.wait_spectra(2);
    short_frames(1023, 2, "a frame of 1,023 samples, then one of 1 sample");
    finish_integration(settings[SET_COUNT_WORK], settings[SET_COUNT_WORK] + 14, "across a frame of 1 sample");
    check_accumulations("science", 0);
    short_frames(33, 2, "a frame of 33 samples, then one of 1 sample");
    short_frames(33, 3, "a frame of 33 samples, then two of 1 sample");
    short_frames(1, 1, "a frame of 1 sample after an agreeing pulse");
    check_invalid_counts();
  endtask

  // Pulses in consecutive cycles from a frame position on, the first ending the frame in progress
  // there; position 1 follows the agreeing pulse of the next frame
  task automatic short_frames(int position, int pulses, string what);
    int earlier;
    earlier = stream.realignments;
    wait_position(300);
    stream.pulse_at = position;
    stream.pulse_train = pulses - 1;
    while (stream.pulse_at >= 0)
      stream.wait_cycles(1);
    stream.wait_cycles(100);
    note_invalid_count();
    stream.wait_valid_run(2, 14);
    checks++;
    if (stream.realignments != earlier + pulses)
      fail($sformatf("%s: the bench made %0d realignments, expected %0d", what, stream.realignments - earlier, pulses));
    expect_realignments(pulses, {"after ", what});
    expect_flags(32'h0, FLAGS_ALIGNMENT, {"after ", what});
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
              expect_register(REG_VERSION, VERSION, 32'hFFFF_FFFF, "VERSION during BIST");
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

  // The host reloads the windows and both weight banks and resets the core before streaming
  task automatic reload_after_bist(int table_id);
    load_weights("weights.hex", 0);
    swap_bank(-1, "weights in the other bank");
    load_weights("weights.hex", 0);
    load_window("window.hex");
    stream.add_setting(table_id, TAKES_AFTER_INVALID, "reloaded after BIST");
    stream.core_reset(64);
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

    reload_after_bist(T_RESET);
    note_invalid_count();
    stream.wait_valid_run(3, 16);
    stream.wait_spectra(1);
    check_invalid_counts();
  endtask

  // FLAGS: saturation of each slice alone at FFT_SHIFT 0, the combiners and accumulators as the
  // model predicts, clears, saturation in invalid spectra only, and a core reset
  typedef struct {
    longint      low;
    longint      high;
    logic [31:0] value;
  } flags_access_t;

  // Reads that clear each time they see the bit, while slice bit events keep coming once a
  // spectrum. A read must show the bit when an event has certainly come between the last clear
  // and the read, and must not when none can have come since the clear began.
  task automatic hammer_clears(logic [31:0] bit_mask, logic [31:0] steady, int spectra, string what);
    flags_access_t reads[$];
    flags_access_t clears[$];
    int start;
    int decided_set;
    int decided_clear;
    longint arrival;

    // A request executes only once its last byte has reached the node
    arrival = longint'(7.0 * ring_period / core_period);
    start = stream.spectra_out;
    while (stream.spectra_out < start + spectra) begin
      flags_access_t entry;
      read_flags(entry.value, entry.low, entry.high);
      reads.push_back(entry);
      if (entry.value & bit_mask) begin
        flags_access_t clear;
        int status;
        access_timed(CMD_WRITE, REG_FLAGS, bit_mask, status, clear.value, clear.low, clear.high);
        if (status != ST_OK)
          fail($sformatf("%s: FLAGS clear answered %s", what, status_name(status)));
        clears.push_back(clear);
      end
    end

    decided_set = 0;
    decided_clear = 0;
    foreach (reads[i]) begin
      longint clear_low;
      longint clear_high;
      bit must_set;
      bit may_set;
      clear_low = -1;
      clear_high = -1;
      foreach (clears[c])
        if (clears[c].high < reads[i].low) begin
          clear_low = clears[c].low;
          clear_high = clears[c].high;
        end
      must_set = 0;
      may_set = clear_high < 0;
      foreach (stream.last_channel_valid[e]) begin
        longint event_time;
        event_time = stream.last_channel_valid[e];
        if (clear_high >= 0 && event_time - FLAG_EARLY > clear_high && event_time + FLAG_LATE < reads[i].low + arrival)
          must_set = 1;
        if (event_time + FLAG_LATE >= clear_low + arrival && event_time - FLAG_EARLY <= reads[i].high)
          may_set = 1;
      end
      checks++;
      if ((reads[i].value & steady) !== steady)
        fail($sformatf("%s: FLAGS %03h at cycles %0d to %0d lost bits of %03h that were never cleared", what,
                       reads[i].value, reads[i].low, reads[i].high, steady));
      if (must_set) begin
        decided_set++;
        if (!(reads[i].value & bit_mask))
          fail($sformatf("%s: FLAGS %03h at cycles %0d to %0d, but an event came after the clear at %0d",
                         what, reads[i].value, reads[i].low, reads[i].high, clear_high));
      end else if (!may_set) begin
        decided_clear++;
        if (reads[i].value & bit_mask)
          fail($sformatf("%s: FLAGS %03h at cycles %0d to %0d, but no event came after the clear at %0d",
                         what, reads[i].value, reads[i].low, reads[i].high, clear_low));
      end
    end
    note($sformatf("%s: %0d reads, %0d clears, %0d reads had to show the bit and %0d had to show it clear",
                   what, reads.size(), clears.size(), decided_set, decided_clear));
    checks++;
    if (decided_set < 2 || decided_clear < 2)
      fail($sformatf("%s: too few reads decided", what));

    // The events that keep coming set the bit again once the clears stop
    stream.wait_spectra(2);
    expect_flags(steady | bit_mask, FLAGS_ALL, {what, ", after the clears stopped"});
  endtask

  task automatic flags_saturating(int slice);
    int run;
    string name;
    logic [31:0] expected;
    logic [31:0] lowest;
    run = slice + 1;
    name = $sformatf("full scale on stream %0d", slice);

    // The crossbar changes while quiet frames pass, which saturate nothing
    stream.add_setting(-1, TAKES_ANYTIME, "quiet, crossbar of the next run");
    write_register(REG_XBAR, flags_xbar[run]);
    next_frame_set(S_SINGLE + slice);
    stream.add_setting(T_SINGLE + slice, TAKES_AFTER_INVALID, $sformatf("single%0d", slice));
    write_invalidating(REG_FFT_SHIFT, 32'h0);
    stream.wait_valid_run(2, 16);
    settle(1);
    expect_flags(flags_spectra[run], FLAGS_ALL, {name, ", no integration running"});

    start_integration(settings[SET_COUNT_FLAGS], flags_shift[run], 0);
    finish_integration(settings[SET_COUNT_FLAGS], settings[SET_COUNT_FLAGS] + 12, name);
    if (slice == 2)
      check_accumulations("single2", 0);
    expected = flags_spectra[run] | flags_summed[run];
    expect_flags(expected, FLAGS_ALL, {name, ", after an integration"});
    if (slice == 0)
      hammer_clears(32'h1, expected & ~32'h1, 8, {name, ", clears while saturating"});

    // Bits stay set once the saturating frames have gone
    stream.add_setting(-1, TAKES_AFTER_INVALID, "quiet");
    next_frame_set(S_QUIET);
    write_invalidating(REG_FFT_SHIFT, 32'h0);
    stream.wait_valid_run(2, 16);
    expect_flags(expected, FLAGS_ALL, {name, ", quiet again"});
    if (slice == 0) begin
      write_register(REG_FLAGS, 32'h0);
      expect_flags(expected, FLAGS_ALL, "after writing 0 to FLAGS");
      write_register(REG_FLAGS, ~FLAGS_ALL);
      expect_flags(expected, FLAGS_ALL, "after writing 1 to the unused bits of FLAGS");
      lowest = expected & -expected;
      write_register(REG_FLAGS, lowest);
      expect_flags(expected & ~lowest, FLAGS_ALL, $sformatf("after clearing FLAGS bit %03h", lowest));
      write_register(REG_FLAGS, FLAGS_ALL & ~expected);
      expect_flags(expected & ~lowest, FLAGS_ALL, "after writing 1 to bits already clear");
      write_register(REG_FLAGS, expected & ~lowest);
      expect_flags(32'h0, FLAGS_ALL, "after clearing the other bits");
    end else begin
      write_register(REG_FLAGS, FLAGS_ALL);
      expect_flags(32'h0, FLAGS_ALL, {name, ", cleared"});
    end
  endtask

  task automatic test_flags();
    int status;
    logic [31:0] value;
    longint low;
    longint high;

    load_table(T_QUIET, S_QUIET, "quiet");
    for (int k = 0; k < 4; k++)
      load_table(T_SINGLE + k, S_SINGLE + k, $sformatf("single%0d", k));
    expect_flags(32'h0, 32'hFFFF_FFFF, "FLAGS after reset");

    // Quiet frames at FFT_SHIFT 0, every weight loaded, since saturation in any channel counts
    next_frame_set(S_QUIET);
    set_fft_shift(9'h000, -1, "quiet, bank 0 unknown");
    load_weights("weights.hex", 1);
    load_window("window.hex");
    swap_bank(T_QUIET, "quiet");
    stream.wait_valid_run(2, 20);
    settle(1);
    write_register(REG_FLAGS, FLAGS_ALL);

    // Nothing saturates: FLAGS stays 0 through spectra and an integration with no shift
    start_integration(settings[SET_COUNT_FLAGS], flags_shift[0], 0);
    finish_integration(settings[SET_COUNT_FLAGS], settings[SET_COUNT_FLAGS] + 12, "quiet");
    stream.wait_spectra(1);
    expect_flags(flags_spectra[0] | flags_summed[0], FLAGS_ALL, "quiet frames at FFT_SHIFT 0");

    for (int k = 0; k < 4; k++)
      flags_saturating(k);

    // One full-scale frame whose spectra an FFT_SHIFT write makes invalid sets nothing
    stream.add_setting(-1, TAKES_ANYTIME, "quiet, crossbar of slice 2 alone");
    write_register(REG_XBAR, flags_xbar[3]);
    stream.wait_spectra(2);
    expect_flags(32'h0, FLAGS_ALL, "quiet before one full-scale frame");
    next_frame_set(S_SINGLE + 2);
    write_invalidating(REG_FFT_SHIFT, 32'h0);
    next_frame_set(S_QUIET);
    stream.wait_valid_run(2, 16);
    expect_flags(32'h0, FLAGS_ALL, "after a full-scale frame with invalid spectra only");

    // A core reset clears every bit
    next_frame_set(S_SINGLE + 1);
    stream.add_setting(-1, TAKES_AFTER_INVALID, "single1");
    write_invalidating(REG_FFT_SHIFT, 32'h0);
    stream.wait_valid_run(2, 16);
    expect_flags(flags_spectra[2], FLAGS_ALL, "full scale on stream 1 before a core reset");
    stream.core_reset(40);
    status = ST_ERROR;
    for (int tries = 0; tries < 40 && status != ST_OK; tries++)
      access_timed(CMD_READ, REG_FLAGS, 32'h0, status, value, low, high);
    checks++;
    if (status != ST_OK || value !== 32'h0)
      fail($sformatf("FLAGS read right after a core reset answered %s %03h, expected OK 0", status_name(status), value));
    stream.wait_spectra(1);
  endtask

  // The first spectra after a core reset in mid-stream, with FFT schedules whose bits differ stage by stage
  task automatic test_restart();
    longint released;

    load_table(T_RESET, S_NORMAL, "reset");
    load_table(T_RESTART_A, S_NORMAL, "restart_a");
    load_table(T_RESTART_B, S_NORMAL, "restart_b");
    check_only_pairs();

    // The same weights in both banks, since a core reset makes bank 0 active again
    load_weights("weights.hex", 0);
    load_window("window.hex");
    swap_bank(T_RESET, "weights in bank 1");
    load_weights("weights.hex", 0);
    set_fft_shift(settings[SET_RESTART_A], T_RESTART_A, "schedule A");
    stream.wait_valid_run(2, 20);
    settle(1);

    // Reset in mid-frame, and schedule B written as soon as the core answers
    stream.add_setting(T_RESET, TAKES_AFTER_INVALID, "FFT_SHIFT at reset");
    reset_at(517, 30, released);
    stream.settle();
    stream.add_setting(T_RESTART_B, TAKES_AFTER_INVALID, "schedule B");
    write_invalidating_when_ready(REG_FFT_SHIFT, settings[SET_RESTART_B]);
    expect_first_valid(released, T_RESTART_B, 12, "schedule B written right after a reset in mid-frame");
    expect_flags(32'h0, FLAGS_ALIGNMENT, "after a reset in mid-frame");

    // Reset two samples before a frame ends, kept at its reset schedule, then schedule A
    stream.add_setting(T_RESET, TAKES_AFTER_INVALID, "FFT_SHIFT at reset");
    reset_at(FRAME - 3, 200, released);
    stream.settle();
    expect_first_valid(released, T_RESET, 12, "reset schedule after a reset at the end of a frame");
    stream.add_setting(T_RESTART_A, TAKES_AFTER_INVALID, "schedule A");
    write_invalidating(REG_FFT_SHIFT, settings[SET_RESTART_A]);
    released = cycle;
    expect_first_valid(released, T_RESTART_A, 12, "schedule A written while streaming");

    // Reset just after a frame starts; a write during the reset is refused, the next one lands
    stream.add_setting(T_RESET, TAKES_AFTER_INVALID, "FFT_SHIFT at reset");
    fork
      reset_at(1, 300, released);
      begin
        wait (core_rst_n === 1'b0);
        repeat (20) @(negedge core_clk);
        expect_status(CMD_WRITE, REG_FFT_SHIFT, settings[SET_RESTART_A], ST_ERROR, "FFT_SHIFT write during a core reset");
      end
    join
    stream.settle();
    stream.add_setting(T_RESTART_B, TAKES_AFTER_INVALID, "schedule B");
    write_invalidating_when_ready(REG_FFT_SHIFT, settings[SET_RESTART_B]);
    expect_first_valid(released, T_RESTART_B, 12, "schedule B written right after a reset early in a frame");
    expect_flags(32'h0, FLAGS_ALIGNMENT, "after three resets in mid-stream");
    check_invalid_counts();
  endtask

  // Test mode: the ring and core logic take their resets straight from the ports
  task automatic test_test_mode();
    int id;
    int status;
    logic [31:0] data;
    logic [7:0] none[$];
    logic [63:0] result;

    // The run begins as a host does after power-up, with a BIST run, which writes every memory
    // and stops the alignment check, then the windows and both weight banks reloaded and a core
    // reset. Otherwise the first spectrum after a reset reads unwritten delay memories, and its
    // saturation flags are unknown in a four-state simulator.
    run_bist("BIST before test mode", result);
    checks++;
    if (result[BIST_BITS - 1:5] !== '0)
      fail($sformatf("BIST before test mode: fail bits %h", result[BIST_BITS - 1:5]));
    reload_after_bist(-1);

    test_mode = 1;
    repeat (4) @(negedge ring_clk);
    expect_register(REG_VERSION, VERSION, 32'hFFFF_FFFF, "VERSION in test mode");
    write_register(REG_XBAR, 32'h27);

    // A whole request sent while ring_rst_n is low is ignored
    ring.wait_quiet(4);
    fork
      ring.reset(16, none);
      begin
        wait (ring_rst_n === 1'b0);
        ring.post_silent(CMD_WRITE, REG_XBAR, {24'h0, XBAR_SWAPPED});
      end
    join
    ring.wait_quiet(20);
    expect_register(REG_XBAR, 32'h27, 32'hFFFF_FFFF, "XBAR after a write sent during a ring reset in test mode");

    // The reset ends at once: a request two idle cycles after the release is taken
    ring.reset_then_request(6, 2, CMD_READ, REG_XBAR, 32'h0, id);
    ring.wait_result(id, status, data);
    checks++;
    if (status != ST_OK || data !== 32'h27)
      fail($sformatf("read two idle cycles after a ring reset in test mode answered %s %h, expected OK 27",
                     status_name(status), data));

    // Core reset from its port
    write_register(REG_ACC_SHIFT, 32'h7);
    stream.core_reset(8);
    write_when_ready(REG_ACC_COUNT, 32'h3);
    expect_register(REG_ACC_SHIFT, 32'h0, 32'hFFFF_FFFF, "ACC_SHIFT after a core reset in test mode");
    expect_register(REG_XBAR, 32'hE4, 32'hFFFF_FFFF, "XBAR after a core reset in test mode");
    expect_register(REG_ACC_COUNT, 32'h3, 32'hFFFF_FFFF, "ACC_COUNT written after a core reset in test mode");

    // Functional mode again
    test_mode = 0;
    repeat (8) @(negedge ring_clk);
    write_register(REG_XBAR, 32'hB1);
    expect_register(REG_XBAR, 32'hB1, 32'hFFFF_FFFF, "XBAR back in functional mode");
    stream.wait_spectra(2);
  endtask

  // BIST while streaming, with no core reset after the run: a stuck bit in the same macro of
  // every slice, then in another
  task automatic bist_every_slice(string path, int macro, string what);
    logic [63:0] result;
    logic [63:0] expected;
    dbe_mem_fault_pkg::fault_path = path;
    dbe_mem_fault_pkg::fault_addr = 77;
    dbe_mem_fault_pkg::fault_bit = 13;
    dbe_mem_fault_pkg::fault_value = 1'b1;
    run_bist(what, result);
    dbe_mem_fault_pkg::fault_path = "";
    expected = '0;
    for (int k = 0; k < 4; k++)
      expected[5 + TOP_MACROS + 6 * k + macro] = 1'b1;
    checks++;
    if (result[BIST_BITS - 1:5] !== expected[BIST_BITS - 1:5])
      fail($sformatf("%s: MBIST_STATUS fail bits %h, expected %h", what, result[BIST_BITS - 1:5],
                     expected[BIST_BITS - 1:5]));
  endtask

  task automatic test_bist_stream();
    // The first run starts before any spectrum is valid and leaves every memory at zero, so no
    // later spectrum can saturate
    bist_every_slice(FAULT_STAGE2_PATH, FAULT_STAGE2_MACRO, "BIST with a stuck bit in FFT stage 2 of every slice");
    note_invalid_count();
    stream.wait_valid_run(2, 16);
    note_invalid_count();

    // The alignment check stays off after a run, though the slices dropped frames
    expect_flags(32'h0, FLAGS_ALL, "streaming after a BIST run, no core reset");
    stream.wait_spectra(2);
    bist_every_slice(FAULT_DELAY1_PATH, FAULT_DELAY1_MACRO, "BIST with a stuck bit in tap delay 1 of every slice");
    note_invalid_count();
    stream.wait_valid_run(2, 16);
    note_invalid_count();
    expect_flags(32'h0, FLAGS_ALL, "streaming after a second BIST run");

    stream.core_reset(64);
    note_invalid_count();
    stream.wait_valid_run(2, 16);
    expect_flags(32'h0, FLAGS_ALL, "after the core reset that follows BIST");
    check_invalid_counts();
  endtask

  // Ring reset with core_clk stopped at each point of a request's core handshake
  localparam int STOP_IDLE = 8;
  localparam int STOP_HOLD = 16;
  localparam int REPEAT_IDLE = 2;
  localparam int REPEAT_MOST = 40;
  localparam int REFUSAL_LIMIT = 20;
  localparam logic [31:0] STOP_OLD_WORD = 32'hA0A0_0500;
  localparam logic [31:0] STOP_NEW_WORD = 32'hB0B0_0700;

  // Kinds of old request
  localparam int OLD_READ = 0;
  localparam int OLD_COMMIT = 1;
  localparam int OLD_REGISTER_READ = 2;
  localparam int OLD_REGISTER_WRITE = 3;

  // The register kinds use ACC_COUNT, which has 16 bits and acts only at the next START, so
  // every point can give it values of its own without touching the streams
  localparam logic [15:0] STOP_REGISTER = REG_ACC_COUNT;

  typedef struct {
    int  edges;
    bit  refused;
    bit  old_left;
    int  busy;
    real refusal;
    real taken;
  } stop_point_t;

  realtime last_core_rise = 0.0;
  realtime ring_reset_fall = 0.0;

  always @(posedge core_clk)
    last_core_rise = $realtime;

  always @(negedge ring_rst_n)
    ring_reset_fall = $realtime;

  function automatic logic [15:0] stop_new_address();
    return weight_address(1, 7, 2);
  endfunction

  // Old request of point n, the data of its OK answer, its staging and its read back
  function automatic logic [63:0] stop_old_message(int kind, int n);
    case (kind)
      OLD_READ: return message(CMD_READ, 8'h00, weight_address(0, 5, 1), 32'h0);
      OLD_COMMIT: return message(CMD_WRITE, 8'h00, weight_address(0, 64 + n, 3), 32'hC0C0_0003 | 32'(n) << 8);
      OLD_REGISTER_READ: return message(CMD_READ, 8'h00, STOP_REGISTER, 32'h0);
      default: return message(CMD_WRITE, 8'h00, STOP_REGISTER, 32'h0000_C500 + 32'(n));
    endcase
  endfunction

  // ACC_COUNT before the old request of point n
  function automatic logic [31:0] stop_register_before(int kind, int n);
    return kind == OLD_REGISTER_READ ? 32'h0000_3A00 + 32'(n) : 32'h0000_6B00 + 32'(n);
  endfunction

  function automatic logic [31:0] stop_old_answer(int kind, int n);
    logic [63:0] value;
    value = stop_old_message(kind, n);
    case (kind)
      OLD_READ: return STOP_OLD_WORD + 1;
      OLD_REGISTER_READ: return stop_register_before(kind, n);
      default: return value[31:0];
    endcase
  endfunction

  // The register is read back after it is set, so that a late second execution of the old write
  // of the point before shows here
  task automatic stop_stage(int kind, int n);
    if (kind == OLD_COMMIT) begin
      ring_fast(1);
      for (int k = 0; k < 3; k++)
        write_register(weight_address(0, 64 + n, k), 32'hC0C0_0000 | 32'(n) << 8 | k);
      ring_fast(0);
    end else if (kind == OLD_REGISTER_READ || kind == OLD_REGISTER_WRITE) begin
      ring_fast(1);
      write_register(STOP_REGISTER, stop_register_before(kind, n));
      expect_register(STOP_REGISTER, stop_register_before(kind, n), 32'hFFFF_FFFF,
                      $sformatf("ring_stop point %0d: ACC_COUNT before the old request", n));
      ring_fast(0);
    end
  endtask

  // Every row of the table performs the old request, so an old write always takes effect
  task automatic stop_read_back(int kind, int n, string what);
    logic [63:0] old_message;
    if (kind == OLD_READ)
      return;
    old_message = stop_old_message(kind, n);
    ring_fast(1);
    if (kind == OLD_COMMIT)
      expect_register(weight_address(0, 64 + n, 3), 32'hC0C0_0003 | 32'(n) << 8, 32'hFFFF_FFFF,
                      {what, ": old write read back"});
    else if (kind == OLD_REGISTER_READ)
      expect_register(STOP_REGISTER, stop_register_before(kind, n), 32'hFFFF_FFFF, {what, ": register after the old read"});
    else
      expect_register(STOP_REGISTER, old_message[31:0], 32'hFFFF_FFFF, {what, ": old write read back"});
    ring_fast(0);
  endtask

  // Every point starts at the same phase of core_clk against ring_clk, so that one more core
  // edge before the stop moves the core by exactly one cycle through the handshake
  task automatic align_core_phase();
    for (int i = 0; i < 16; i++) begin
      @(posedge ring_clk);
      if ($realtime - last_core_rise >= 0.3 * core_period && $realtime - last_core_rise < 0.7 * core_period)
        return;
    end
  endtask

  // Idle ring, and nothing left on it that no point has judged
  task automatic wait_ring_idle();
    ring.wait_quiet(2);
    foreach (ring.received_log[i])
      fail($sformatf("ring_stop: message %h (%0d bytes) after the end of its point", ring.received_log[i].value,
                     ring.received_log[i].size));
    ring.sent_log.delete();
    ring.received_log.delete();
  endtask

  // Undisturbed old request; returns its last byte and the end of its response
  task automatic stop_reference(input int kind, output realtime last_byte, output realtime answered);
    logic [63:0] old_message;
    stop_stage(kind, 0);
    wait_ring_idle();
    old_message = stop_old_message(kind, 0);
    align_core_phase();
    ring.push_message(old_message, 1, -1);
    last_byte = $realtime + 8 * ring_period;
    answered = -1.0;
    repeat (200) begin
      @(negedge ring_clk);
      foreach (ring.received_log[i])
        if (ring.received_log[i].value[47:32] == old_message[47:32] && answered < 0.0)
          answered = ring.received_log[i].last;
      if (answered >= 0.0)
        break;
    end
    checks++;
    if (answered < 0.0)
      fail("ring_stop: no answer to the undisturbed old request");
    else if (ring.received_log[0].value !== {2'b10, 2'(ST_OK), old_message[59:32], stop_old_answer(kind, 0)})
      fail($sformatf("ring_stop: undisturbed old request %h answered %h", old_message, ring.received_log[0].value));
    ring.received_log.delete();
    stop_read_back(kind, 0, "ring_stop undisturbed");
  endtask

  // One point: the old request, core_clk stopped after some core edges counted from its last
  // byte, a ring reset, the new request repeated while BUSY, and core_clk running again
  task automatic stop_point(input int kind, input string name, input int n, input int edges,
                            output stop_point_t point);
    logic [63:0] old_message;
    logic [15:0] new_address;
    logic [7:0] none[$];
    realtime last_byte;
    realtime stopped;
    realtime reset_at;
    realtime restarted;
    realtime sent_at[$];
    int answer[$];
    int sent;
    int answers;
    int taken;
    bit own_answer;
    string what;
    string whose;

    what = $sformatf("ring_stop %s, %0d edges", name, edges);
    point.edges = edges;
    point.refused = 0;
    point.old_left = 0;
    point.busy = 0;
    point.refusal = 0.0;
    point.taken = -1.0;
    new_address = stop_new_address();
    old_message = stop_old_message(kind, n);
    stop_stage(kind, n);
    wait_ring_idle();

    // Old request, and the stop
    align_core_phase();
    ring.push_message(old_message, 1, -1);
    last_byte = $realtime + 8 * ring_period;
    if (edges <= 0)
      #(8 * ring_period + edges * core_period);
    else begin
      repeat (8) @(posedge ring_clk);
      repeat (edges) @(posedge core_clk);
    end
    core_hold = 1;
    stopped = $realtime;

    // Ring reset once the node has seen the idle cycle after the old request
    if ($realtime < last_byte + 2 * ring_period)
      #(last_byte + 2 * ring_period - $realtime);
    ring.reset(4, none);
    reset_at = ring_reset_fall;
    repeat (STOP_IDLE) @(posedge ring_clk);

    // New request, repeated until answered OK; core_clk returns meanwhile
    sent = 0;
    own_answer = 0;
    restarted = -1.0;
    fork
      while (!own_answer && sent < REPEAT_MOST) begin
        ring.push_message(message(CMD_READ, 8'h00, new_address, {16'h7E57, 8'(n), 8'(sent)}), REPEAT_IDLE, -1);
        sent++;
        repeat (8 + REPEAT_IDLE) begin
          @(posedge ring_clk);
          foreach (ring.received_log[i])
            if (ring.received_log[i].size == 8 && ring.received_log[i].value[63:32] ==
                {2'b10, 2'(ST_OK), 4'h1, 8'h00, new_address})
              own_answer = 1;
        end
      end
      // The restart moves by three ring cycles from point to point against the repeats, so
      // that over the sweep the refusal is seen at every phase of their ten-cycle spacing
      begin
        repeat (8 + STOP_HOLD + 3 * n % (8 + REPEAT_IDLE)) @(posedge ring_clk);
        core_hold = 0;
        @(posedge core_clk);
        restarted = $realtime;
      end
    join
    repeat (40) begin
      @(negedge ring_clk);
      answers = 0;
      foreach (ring.received_log[i])
        answers += ring.received_log[i].size == 8 && ring.received_log[i].value[47:32] == new_address;
      if (answers >= sent)
        break;
    end
    repeat (2) @(negedge ring_clk);

    // What the host sent, as the node sampled it
    sent_at.delete();
    answer.delete();
    foreach (ring.sent_log[i]) begin
      if (ring.sent_log[i].value == old_message && (ring.sent_log[i].last - last_byte > 0.01 ||
                                                    last_byte - ring.sent_log[i].last > 0.01))
        fail($sformatf("%s: old request's last byte at %0.3f ns, expected %0.3f ns", what,
                       ring.sent_log[i].last, last_byte));
      if (ring.sent_log[i].value[47:32] == new_address) begin
        if (ring.sent_log[i].value[7:0] != 8'(sent_at.size()))
          fail($sformatf("%s: new request %h sent out of order", what, ring.sent_log[i].value));
        sent_at.push_back(ring.sent_log[i].last);
        answer.push_back(-1);
      end
    end
    ring.sent_log.delete();
    checks++;
    if (sent_at.size() != sent)
      fail($sformatf("%s: %0d new requests on ring_in, %0d sent", what, sent_at.size(), sent));

    // What came back: every answer belongs to its request
    foreach (ring.received_log[i]) begin
      seen_t entry;
      int status;
      entry = ring.received_log[i];
      status = entry.value[61:60];
      if (entry.first < reset_at)
        point.old_left = 1;
      if (entry.size != 8)
        continue;
      checks++;
      if (entry.value[47:32] == old_message[47:32] && entry.value[59:56] == old_message[59:56]) begin
        if (entry.last > reset_at + 4 * ring_period)
          fail($sformatf("%s: old request %h answered %h after the ring reset", what, old_message, entry.value));
        else if (entry.value !== {2'b10, 2'(ST_OK), old_message[59:32], stop_old_answer(kind, n)})
          fail($sformatf("%s: old request %h answered %h", what, old_message, entry.value));
      end else if (entry.value[63:32] == {2'b10, 2'(status), 4'h1, 8'h00, new_address}) begin
        if (status == ST_BUSY) begin
          if (entry.value[31:8] !== {16'h7E57, 8'(n)} || entry.value[7:0] >= sent_at.size() ||
              answer[entry.value[7:0]] >= 0)
            fail($sformatf("%s: BUSY answer %h to no waiting new request", what, entry.value));
          else
            answer[entry.value[7:0]] = ST_BUSY;
        end else if (status == ST_OK) begin
          whose = "";
          if (entry.value[31:0] === stop_old_answer(kind, n))
            whose = ", the old request's data";
          else if (entry.value[31:0] === stop_old_answer(kind, n - 1))
            whose = ", the data of the point before";
          else if (kind == OLD_REGISTER_WRITE && entry.value[31:0] === stop_register_before(kind, n))
            whose = ", the data of the read before the old write";
          if (entry.value[31:0] !== STOP_NEW_WORD + 2)
            fail($sformatf("%s: new request (read of %h) answered OK with %h, expected %h%s", what,
                           new_address, entry.value[31:0], STOP_NEW_WORD + 2, whose));
          if (entry.first < restarted || restarted < 0.0)
            fail($sformatf("%s: new request answered OK at %0.3f ns with core_clk stopped", what, entry.first));
          taken = -1;
          foreach (answer[k])
            if (answer[k] < 0 && taken < 0)
              taken = k;
          if (taken >= 0)
            answer[taken] = ST_OK;
          else
            fail($sformatf("%s: OK answer %h to no waiting new request", what, entry.value));
        end else
          fail($sformatf("%s: new request answered %s (%h)", what, status_name(status), entry.value));
      end else
        fail($sformatf("%s: unexpected message %h", what, entry.value));
    end
    ring.received_log.delete();

    // Refusal after the restart, from the last refused request before the one taken
    taken = -1;
    foreach (answer[k]) begin
      if (answer[k] < 0)
        fail($sformatf("%s: new request %0d never answered", what, k));
      else if (answer[k] == ST_BUSY)
        point.busy++;
      if (answer[k] == ST_OK && taken < 0)
        taken = k;
    end
    checks++;
    if (taken < 0)
      fail($sformatf("%s: new request never answered OK after %0d tries", what, sent));
    else begin
      point.refused = taken > 0;
      for (int k = 0; k < taken; k++)
        if (sent_at[k] > restarted && (sent_at[k] - restarted) / ring_period > point.refusal)
          point.refusal = (sent_at[k] - restarted) / ring_period;
      point.taken = (sent_at[taken] - restarted) / ring_period;
    end

    // The outcome of the point against the table
    checks++;
    if (edges <= 0 && !point.refused)
      fail($sformatf("%s: core_clk stopped before the old request was raised, but the new request was taken", what));
    if (point.old_left && point.refused)
      fail($sformatf("%s: the old response left before the ring reset, but the new request was refused", what));
    if (point.refusal > REFUSAL_LIMIT)
      fail($sformatf("%s: new request refused %0.1f ring cycles after core_clk ran again, limit %0d", what,
                     point.refusal, REFUSAL_LIMIT));
    note($sformatf("%s: stop %0.1f ns and ring reset %0.1f ns after the last byte, old answer %s, new request %s, %0d BUSY, refused %0.1f and taken %0.1f ring cycles after the restart",
                   what, stopped - last_byte, reset_at - last_byte, string'(point.old_left ? "sent" : "dropped"),
                   string'(point.refused ? "refused" : "taken"), point.busy, point.refusal, point.taken));
    stop_read_back(kind, n, what);
  endtask

  // The core side of the handshake moves only on core_clk edges, so where it stands at the
  // stop is set by the number of edges it saw after the old request's last byte, with the
  // phase of the two clocks the same at every point. The sweep adds one edge per point, from
  // a stop before the last byte (before the node can raise the request) to three ring cycles
  // past the end of the undisturbed response. The stop therefore falls once in every core
  // cycle of the handshake, and so in each of its phases: not yet seen, executing,
  // acknowledge high, acknowledge dropped with the response still in the node, and idle.
  task automatic stop_sweep(int kind, string name);
    realtime last_byte;
    realtime answered;
    stop_point_t point;
    int last_edges;
    int refused_last;
    int taken_first;
    real refusal;
    real taken;
    bit seen_taken;

    stop_reference(kind, last_byte, answered);
    last_edges = int'((answered - last_byte + 3 * ring_period) / core_period) + 1;
    note($sformatf("ring_stop %s: undisturbed answer ends %0.1f ns after the last byte, stops after -2 to %0d core edges",
                   name, answered - last_byte, last_edges));
    refused_last = -100;
    taken_first = -100;
    refusal = 0.0;
    taken = 0.0;
    seen_taken = 0;
    for (int edges = -2; edges <= last_edges; edges++) begin
      stop_point(kind, name, edges + 3, edges, point);
      if (point.refused) begin
        if (seen_taken)
          fail($sformatf("ring_stop %s: new request refused after %0d core edges, but taken after %0d", name,
                         edges, taken_first));
        refused_last = edges;
      end else if (!seen_taken) begin
        seen_taken = 1;
        taken_first = edges;
      end
      if (point.refusal > refusal)
        refusal = point.refusal;
      if (point.refused && point.taken > taken)
        taken = point.taken;
      if (edges == last_edges && !point.old_left)
        fail($sformatf("ring_stop %s: the sweep ends before the old response leaves", name));
    end
    checks++;
    if (!seen_taken || refused_last < 0)
      fail($sformatf("ring_stop %s: the sweep has no %s point", name, string'(seen_taken ? "refused" : "taken")));
    note($sformatf("ring_stop %s: new request refused for stops after -2 to %0d core edges, taken from %0d; refused at most %0.1f ring cycles after the restart (limit %0d), first taken at most %0.1f",
                   name, refused_last, taken_first, refusal, REFUSAL_LIMIT, taken));
  endtask

  task automatic test_ring_stop();
    for (int k = 0; k < 4; k++)
      write_register(weight_address(0, 5, k), STOP_OLD_WORD + k);
    for (int k = 0; k < 4; k++)
      write_register(weight_address(1, 7, k), STOP_NEW_WORD + k);
    expect_register(weight_address(0, 5, 1), STOP_OLD_WORD + 1, 32'hFFFF_FFFF, "ring_stop old word");
    expect_register(stop_new_address(), STOP_NEW_WORD + 2, 32'hFFFF_FFFF, "ring_stop new word");
    ring.logging = 1;
    stop_sweep(OLD_READ, "memory read");
    stop_sweep(OLD_COMMIT, "memory write");
    stop_sweep(OLD_REGISTER_READ, "register read");
    stop_sweep(OLD_REGISTER_WRITE, "register write");
    ring.wait_quiet(40);
    wait_ring_idle();
    ring.logging = 0;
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
      "ring_stop": limit_us = 1100.0;
      "flags": limit_us = 600.0;
      "restart": limit_us = 250.0;
      "bist_stream": limit_us = 200.0;
      "test_mode": limit_us = 220.0;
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
      "ring_stop": test_ring_stop();
      "review": test_review();
      "crossbar": test_crossbar();
      "bist": test_bist();
      "flags": test_flags();
      "restart": test_restart();
      "test_mode": test_test_mode();
      "bist_stream": test_bist_stream();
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
