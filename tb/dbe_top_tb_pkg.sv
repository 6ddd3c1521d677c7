// Constants, message helpers and the error count of the top-level testbench
`timescale 1ns/1ps
package dbe_top_tb_pkg;

  localparam int TAPS = dbe_pkg::TAPS;

  // Framing and latency
  localparam int FRAME = 1024;
  localparam int CHANNELS = 512;
  localparam int PAIRS = 256;
  localparam int TOP_LATENCY = 1595;

  // Frames invalidated after the frame in progress at an invalidating event
  localparam int INVALID_AFTER = TAPS + 1;

  // Ring commands and response status
  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam int ST_OK = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_ERROR = 2;
  localparam int ST_REFUSED = 3;

  // Register map
  localparam logic [15:0] REG_VERSION = 16'h0000;
  localparam logic [15:0] REG_XBAR = 16'h0001;
  localparam logic [15:0] REG_FFT_SHIFT = 16'h0002;
  localparam logic [15:0] REG_ACC_SHIFT = 16'h0003;
  localparam logic [15:0] REG_ACC_COUNT = 16'h0004;
  localparam logic [15:0] REG_ACC_CTRL = 16'h0005;
  localparam logic [15:0] REG_ACC_STATUS = 16'h0006;
  localparam logic [15:0] REG_BANK = 16'h0007;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_FLAGS = 16'h0009;
  localparam logic [15:0] WINDOW_BASE = 16'h1000;
  localparam logic [15:0] WEIGHT_BASE = 16'h2000;
  localparam logic [15:0] ACCUM_BASE = 16'h4000;
  localparam int WINDOW_WORDS = 512 * TAPS;
  localparam int WEIGHT_WORDS = 2048;
  localparam int ACCUM_WORDS = 4096;

  // VERSION: part number, revision, TAPS
  localparam logic [7:0] REVISION = 8'h03;
  localparam logic [31:0] VERSION = {16'hAED0, REVISION, 8'(TAPS)};

  // Crossbar settings, slice numbers of S1a, S2a, S1b, S2b
  localparam logic [7:0] XBAR_IDENTITY = 8'hE4;
  localparam logic [7:0] XBAR_SWAPPED = 8'hB1;
  localparam logic [7:0] XBAR_CROSS = 8'hD8;
  localparam logic [7:0] XBAR_SAME_SLICE = 8'hF0;

  // TAP instructions and sizes
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h3AED0001;
  localparam int TOP_MACROS = 8 + TAPS;
  localparam int BIST_BITS = 5 + TOP_MACROS + 4 * 6;

  // FLAGS: every bit, and the alignment bits of slices 0 to 3
  localparam logic [31:0] FLAGS_ALL = 32'h0000_0FFF;
  localparam logic [31:0] FLAGS_ALIGNMENT = 32'h0000_0F00;

  // How a new setting takes effect on the sidebands
  localparam int TAKES_ANYTIME = 0;
  localparam int TAKES_AT_BOUNDARY = 1;
  localparam int TAKES_AFTER_INVALID = 2;

  // Noise tags on flag_noise_out
  localparam logic [1:0] TAG_OFF = 2'b00;
  localparam logic [1:0] TAG_ON = 2'b01;
  localparam logic [1:0] TAG_MIXED = 2'b10;

  // A message seen on the ring, with the times of its first and last byte
  typedef struct {
    logic [63:0] value;
    int          size;
    realtime     first;
    realtime     last;
  } seen_t;

  int unsigned errors = 0;
  int unsigned checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 300)
      $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // Channel k of pair j (k = 2j, or 2(j - 128) + 1 for the odd pairs)
  function automatic int pair_first(int pair);
    return pair < 128 ? 2 * pair : 2 * (pair - 128) + 1;
  endfunction

  function automatic int pair_second(int pair);
    return pair == 0 ? 256 : 512 - pair_first(pair);
  endfunction

  // Channel carried by output slot n of a spectrum (0, 256, 2, 510, ...)
  function automatic int slot_channel(int slot);
    return slot[0] ? pair_second(slot / 2) : pair_first(slot / 2);
  endfunction

  function automatic logic [63:0] message(logic [7:0] command, logic [7:0] hops,
                                          logic [15:0] address, logic [31:0] data);
    return {command, hops, address, data};
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_OK: return "OK";
      ST_BUSY: return "BUSY";
      ST_ERROR: return "ERROR";
      ST_REFUSED: return "REFUSED";
      default: return "NONE";
    endcase
  endfunction

endpackage
