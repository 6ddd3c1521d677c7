// IEEE 1149.1 test access port with a 4-bit instruction register. The data
// registers share one shift register whose length follows the instruction:
// 1 bit for BYPASS and MBIST_RUN, 32 for IDCODE and 5 + ALL_MACROS for
// MBIST_STATUS. Loading MBIST_RUN issues a BIST start at Update-IR. Every
// flip-flop resets asynchronously on trst_n and stays out of scan, so the TAP
// keeps working while the chains are loaded.
module dbe_tap
  import dbe_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  tdo_en,

  // Memory BIST: done bits of the five engines, then the fail bits
  output logic                  mbist_start,
  input  logic [ALL_MACROS+4:0] mbist_status
);

  localparam int STATUS_BITS = ALL_MACROS + 5;

  // Instructions
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  // IDCODE: version, part number, manufacturer field, then the mandatory 1
  localparam logic [3:0]  IDCODE_VERSION = 4'd3;
  localparam logic [31:0] IDCODE_VALUE = {IDCODE_VERSION, 16'hAED0, 11'd0, 1'b1};

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t             state;
  tap_state_t             next_state;
  logic [3:0]             ir_shift;
  logic [3:0]             instruction;
  logic [STATUS_BITS-1:0] dr_shift;
  logic [STATUS_BITS-1:0] dr_next;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= IR_CAPTURE;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The instruction is taken on the rising edge that leaves Update-IR, half a
  // period after the falling edge that IEEE 1149.1 names. Nothing reads it in
  // between, and the whole TAP stays on the rising edge but for tdo.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  assign mbist_start = (state == UPDATE_IR) && (ir_shift == IR_MBIST_RUN);

  // Data registers
  always_comb begin
    dr_next = {tdi, dr_shift[STATUS_BITS-1:1]};
    if (instruction == IR_IDCODE)
      dr_next[31] = tdi;
    else if (instruction != IR_MBIST_STATUS)
      dr_next[0] = tdi;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= STATUS_BITS'(IDCODE_VALUE);
        IR_MBIST_STATUS: dr_shift <= mbist_status;
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // Falling-edge output
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
