// Alignment bits of FLAGS with one slice put out of step by a one-cycle glitch
`timescale 1ns/1ps
module align_glitch_tb;

  import dbe_top_tb_pkg::*;

  localparam string CASES = "tests/cases/top/";

  // The glitch comes at this sample position of the frame at the ports
  // (+position, 3 to 1,020), where samp_frame is 0 and the slices are out of
  // reset. Every wait and FLAGS read is timed to the same position.
  int glitch_position = 300;

  // Frames after a core reset before the glitch, by which time the check has
  // started, and frames from the glitch to the FLAGS read
  localparam int FRAMES_BEFORE = 8;
  localparam int FRAMES_AFTER = 4;
  localparam int FRAMES_LATER = 2;

  // Clocks
  logic   core_clk = 0;
  logic   ring_clk = 0;
  logic   tck = 0;
  real    ring_period = 5.0;
  longint cycle = 0;

  initial begin
    #0.2;
    forever begin
      core_clk = 1;
      #0.4444;
      core_clk = 0;
      #0.4444;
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
      #10.0;
      tck = 0;
      #10.0;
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

  // Register ring host and TAP driver of the top testbench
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

  // Samples and frame pulses
  // Stream 2 runs at full scale and the others are quiet, so that at
  // FFT_SHIFT 0 slice 2 saturates and the run has saturation bits to compare.
  logic [31:0] samples [FRAME];
  int          position = FRAME - 1;
  int          frame_count = -1;
  int          reset_left = 24;

  initial begin
    core_rst_n = 0;
    flag_frame_in = 0;
    flag_noise_in = 0;
    {adc3_data, adc2_data, adc1_data, adc0_data} = '0;
  end

  always @(negedge core_clk) begin
    if (reset_left > 0) begin
      core_rst_n = 0;
      reset_left--;
      position = FRAME - 1;
      frame_count = -1;
    end else begin
      core_rst_n = 1;
      position = position == FRAME - 1 ? 0 : position + 1;
      if (position == 0)
        frame_count++;
    end
    flag_frame_in = core_rst_n && position == 0;
    {adc3_data, adc2_data, adc1_data, adc0_data} = samples[position];
  end

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    reset_left = cycles;
    do
      @(posedge core_clk);
    while (reset_left > 0 || core_rst_n !== 1'b1);
  endtask

  // Until the ports carry a given position of a given frame since the last reset
  task automatic wait_position(int frame, int at);
    do
      @(posedge core_clk);
    while (!(frame_count >= frame && position == at));
  endtask

  // Register access
  task automatic access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                        output int status, output logic [31:0] value);
    ring.request(command, address, data, status, value);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    int status;
    logic [31:0] value;
    access(CMD_WRITE, address, data, status, value);
    if (status != ST_OK)
      fail($sformatf("write of %h to %h answered %s", data, address, status_name(status)));
  endtask

  // Retries while the core is still in reset
  task automatic write_when_ready(logic [15:0] address, logic [31:0] data);
    int status;
    logic [31:0] value;
    for (int tries = 0; tries < 40; tries++) begin
      access(CMD_WRITE, address, data, status, value);
      if (status == ST_OK)
        return;
    end
    fail($sformatf("write of %h to %h never answered OK", data, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    int status;
    access(CMD_READ, address, 32'h0, status, value);
    if (status != ST_OK) begin
      fail($sformatf("read of %h answered %s", address, status_name(status)));
      value = 'x;
    end
  endtask

  task automatic read_flags(input string what, output logic [11:0] value);
    logic [31:0] word;
    read_register(REG_FLAGS, word);
    value = word[11:0];
    note($sformatf("%s: FLAGS %03h at cycle %0d", what, value, cycle));
  endtask

  // Bulk loads run the ring at 1 ns, as the top testbench does
  task automatic ring_fast(bit fast);
    ring.wait_quiet(4);
    ring_period = fast ? 1.0 : 5.0;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic load_window();
    logic [31:0] words [WINDOW_WORDS];
    $readmemh({CASES, "window.hex"}, words);
    ring_fast(1);
    for (int i = 0; i < WINDOW_WORDS; i++)
      write_register(WINDOW_BASE + 16'(i), words[i]);
    ring_fast(0);
  endtask

  // Memory BIST through the TAP, followed on STATUS; returns MBIST_STATUS
  task automatic run_bist(output logic [63:0] result);
    logic [3:0]  captured;
    logic [31:0] status;
    bit          seen_running;
    longint      started;
    started = cycle;
    seen_running = 0;
    tap.shift_ir(IR_MBIST_RUN, captured);
    do begin
      repeat (1000) @(negedge core_clk);
      read_register(REG_STATUS, status);
      seen_running |= status[8] === 1'b1;
    end while ((status[8] !== 1'b0 || !seen_running) && cycle - started < 60000);
    tap.shift_ir(IR_MBIST_STATUS, captured);
    tap.shift_dr(BIST_BITS, 64'h0, result);
    result = result & ((64'd1 << BIST_BITS) - 1);
    note($sformatf("BIST from cycle %0d to %0d: MBIST_STATUS %h", started, cycle, result));
    if (!seen_running)
      fail("STATUS never showed BIST running");
  endtask

  // One-cycle glitch on one slice's frame or reset input; returns the slices
  // whose input changed in that cycle
  task automatic glitch(input int slice, input bit on_reset, output logic [3:0] seen);
    @(negedge core_clk);
    case ({on_reset, 2'(slice)})
      3'b000: force dut.u_slice0.samp_frame = 1'b1;
      3'b001: force dut.u_slice1.samp_frame = 1'b1;
      3'b010: force dut.u_slice2.samp_frame = 1'b1;
      3'b011: force dut.u_slice3.samp_frame = 1'b1;
      3'b100: force dut.u_slice0.rst_n = 1'b0;
      3'b101: force dut.u_slice1.rst_n = 1'b0;
      3'b110: force dut.u_slice2.rst_n = 1'b0;
      3'b111: force dut.u_slice3.rst_n = 1'b0;
    endcase
    #0.1;
    if (on_reset)
      seen = ~{dut.u_slice3.rst_n, dut.u_slice2.rst_n, dut.u_slice1.rst_n, dut.u_slice0.rst_n};
    else
      seen = {dut.u_slice3.samp_frame, dut.u_slice2.samp_frame, dut.u_slice1.samp_frame, dut.u_slice0.samp_frame};
    note($sformatf("%s glitch on slice %0d at cycle %0d, seen by slices %b", on_reset ? "reset" : "frame",
                   slice, cycle, seen));
    @(negedge core_clk);
    release dut.u_slice0.samp_frame;
    release dut.u_slice1.samp_frame;
    release dut.u_slice2.samp_frame;
    release dut.u_slice3.samp_frame;
    release dut.u_slice0.rst_n;
    release dut.u_slice1.rst_n;
    release dut.u_slice2.rst_n;
    release dut.u_slice3.rst_n;
  endtask

  // After a core reset: the glitch (none for slice -1) once the check runs,
  // FLAGS some frames later, then a write of 1 to the slice's alignment bit
  // (every alignment bit without a glitch) and FLAGS twice more
  task automatic glitch_and_clear(input int slice, input bit on_reset, output logic [3:0] seen,
                                  output logic [11:0] after, output logic [11:0] cleared, output logic [11:0] later);
    int frame;
    wait_position(FRAMES_BEFORE, glitch_position);
    seen = '0;
    if (slice >= 0)
      glitch(slice, on_reset, seen);
    frame = frame_count;
    wait_position(frame + FRAMES_AFTER, glitch_position);
    read_flags("after the glitch", after);
    write_register(REG_FLAGS, slice >= 0 ? 32'h100 << slice : FLAGS_ALIGNMENT);
    read_flags("after writing 1", cleared);
    wait_position(frame_count + FRAMES_LATER, glitch_position);
    read_flags("later", later);
  endtask

  // Run
  initial begin
    string       name;
    int          slice;
    bit          on_reset;
    logic [3:0]  seen;
    logic [3:0]  seen_bist;
    logic [11:0] after;
    logic [11:0] cleared;
    logic [11:0] later;
    logic [11:0] after_bist;
    logic [63:0] bist_first;
    logic [63:0] bist_second;

    if (!$value$plusargs("case=%s", name))
      name = "control";
    if (!$value$plusargs("slice=%d", slice))
      slice = -1;
    void'($value$plusargs("position=%d", glitch_position));
    on_reset = name == "reset";

    // The slice's outputs are compared with the prediction by assertions
    // too, which a glitch fails by design. Only those are switched off.
    $assertoff(0, dut.u_datapath.u_spectrum_ctrl.g_check);

    $readmemh({CASES, "stimulus_single2.hex"}, samples);
    wait (ring_rst_n === 1'b1 && trst_n === 1'b1 && core_rst_n === 1'b1);
    repeat (40) @(negedge core_clk);

    // BIST leaves every memory at 0, the window is loaded, and a core reset
    // starts the check, as the host does before streaming
    run_bist(bist_first);
    load_window();
    core_reset(64);
    write_when_ready(REG_FFT_SHIFT, 32'h0);

    case (name)
      "control": begin
        glitch_and_clear(-1, 0, seen, after, cleared, later);
        $display("RESULT case=control slice=%0d position=%0d bist=%h after=%03h cleared=%03h later=%03h errors=%0d",
                 slice, glitch_position, bist_first, after, cleared, later, errors);
      end
      "frame", "reset": begin
        glitch_and_clear(slice, on_reset, seen, after, cleared, later);
        $display("RESULT case=%s slice=%0d position=%0d bist=%h seen=%b after=%03h cleared=%03h later=%03h errors=%0d",
                 name, slice, glitch_position, bist_first, seen, after, cleared, later, errors);
      end
      "bist": begin
        // A BIST run while streaming, with no core reset after it
        wait_position(FRAMES_BEFORE, glitch_position);
        run_bist(bist_second);
        wait_position(frame_count + 1, glitch_position);
        glitch(slice, 0, seen_bist);
        wait_position(frame_count + FRAMES_AFTER, glitch_position);
        read_flags("after a glitch that follows BIST", after_bist);

        core_reset(64);
        glitch_and_clear(slice, 0, seen, after, cleared, later);
        $display("RESULT case=bist slice=%0d position=%0d bist=%h bist_second=%h seen_bist=%b after_bist=%03h seen=%b after=%03h cleared=%03h later=%03h errors=%0d",
                 slice, glitch_position, bist_first, bist_second, seen_bist, after_bist, seen, after, cleared, later, errors);
      end
      default:
        $display("RESULT case=%s unknown", name);
    endcase
    $finish;
  end

  // Watchdog
  initial begin
    #400000.0;
    $display("WATCHDOG: still running after 400 us");
    $fatal(1);
  end

endmodule
