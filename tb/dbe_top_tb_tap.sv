// TAP driver, state follower and tdo edge monitor
`timescale 1ns/1ps
module dbe_top_tb_tap
  import dbe_top_tb_pkg::*;
(
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  state_t state = RESET;
  realtime last_fall = -1.0;
  realtime last_reset = -1.0;

  initial begin
    trst_n = 0;
    tms = 1;
    tdi = 0;
    repeat (2) @(negedge tck);
    trst_n = 1;
    // Leave Test-Logic-Reset, since every shift starts in Run-Test/Idle
    tms = 0;
  end

  function automatic state_t next_state(state_t now, logic select);
    case (now)
      RESET: return select ? RESET : IDLE;
      IDLE: return select ? SELECT_DR : IDLE;
      SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return select ? SELECT_DR : IDLE;
      SELECT_IR: return select ? RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
      default: return select ? SELECT_DR : IDLE;
    endcase
  endfunction

  // State follower, and tdo_en against it
  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      state <= RESET;
    else begin
      if (tdo_en !== (state == SHIFT_DR || state == SHIFT_IR))
        fail($sformatf("tdo_en %b in TAP state %s", tdo_en, state.name()));
      state <= next_state(state, tms);
    end

  // tdo and tdo_en move only with a falling tck edge, or when trst_n asserts
  always @(negedge tck)
    last_fall = $realtime;

  always @(negedge trst_n)
    last_reset = $realtime;

  always @(tdo or tdo_en) begin
    if ($realtime != last_fall && $realtime != last_reset && $realtime > 0.0)
      fail($sformatf("tdo or tdo_en changed %0.3f ns after the last falling tck edge (tck %b)",
                     $realtime - last_fall, tck));
  end

  // One tck cycle: drive at the falling edge, sample tdo at the rising edge
  task automatic step(input logic select, input logic data, output logic sampled);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic go(logic select);
    logic ignored;
    step(select, 1'b0, ignored);
  endtask

  task automatic reset_logic();
    repeat (5) go(1'b1);
    go(1'b0);
  endtask

  // From Run-Test/Idle back to it
  task automatic shift(input logic is_ir, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    logic sampled;
    // Let the state follower take the last rising edge first
    #1;
    if (state != IDLE)
      fail($sformatf("TAP shift started in state %s, not Run-Test/Idle", state.name()));
    go(1'b1);
    if (is_ir)
      go(1'b1);
    go(1'b0);
    go(1'b0);
    data_out = 0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    go(1'b1);
    go(1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 4, {60'h0, code}, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  task automatic read_idcode(output logic [31:0] code);
    logic [3:0] captured;
    logic [63:0] out;
    shift_ir(IR_IDCODE, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    shift_dr(32, 64'h0, out);
    code = out[31:0];
  endtask

  // trst_n within a bypass shift, tms moving while it is low, then a DR shift from the first edge after
  task automatic reset_in_shift(input int bits, input int cycles, output logic [31:0] code);
    logic [3:0] captured;
    logic sampled;
    logic [63:0] out;
    shift_ir(IR_BYPASS, captured);
    go(1'b1);
    go(1'b0);
    go(1'b0);
    repeat (bits)
      step(1'b0, 1'b1, sampled);
    @(negedge tck);
    trst_n = 0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge tck);
      tms = i[0];
      tdi = ~i[0];
    end
    @(negedge tck);
    trst_n = 1;
    tms = 0;
    @(posedge tck);
    shift_dr(32, 64'h0, out);
    code = out[31:0];
  endtask

endmodule
