// Control and status registers and the host's access to the datapath's
// memories. An access gets its status in the cycle it arrives and is
// performed in the next, where a register access finishes; a memory access
// finishes with the datapath's acknowledge. Memory words wider than 32 bits are gathered in
// the staging register and written by the access to their last word. FLAGS
// collects the datapath's saturation and alignment events until the host
// clears them.
module dbe_host_regs
  import dbe_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // Access from the bridge
  input  logic         access_valid,
  input  logic [6:0]   access_command,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [1:0]   access_status,
  output logic [31:0]  access_rdata,

  // BIST in progress
  input  logic         bist_running,

  // Configuration
  output logic [7:0]   xbar,
  output logic [8:0]   fft_shift,
  output logic         fft_shift_written,
  output logic [4:0]   acc_shift,
  output logic [15:0]  acc_count,
  output logic [1:0]   noise_sel,
  output logic         acc_start,
  output logic         swap_req,

  // Status
  input  logic         acc_running,
  input  logic         acc_done,
  input  logic [15:0]  acc_accepted,
  input  logic         swap_pending,
  input  logic         active_bank,
  input  logic [7:0]   realign_count,
  input  logic [3:0]   invalid_left,
  input  logic [11:0]  flag_set,

  // Host access to the datapath's memories
  output logic         mem_req,
  output logic         mem_we,
  output logic [1:0]   mem_class,
  output logic [10:0]  mem_addr,
  output logic [1:0]   mem_word,
  output logic [127:0] mem_wdata,
  input  logic         mem_ack,
  input  logic [31:0]  mem_rdata
);

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_BUSY    = 2'd1;
  localparam logic [1:0] STATUS_ERROR   = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  localparam logic [6:0] COMMAND_READ  = 7'h01;
  localparam logic [6:0] COMMAND_WRITE = 7'h02;

  localparam logic [3:0] ADDR_VERSION    = 4'd0;
  localparam logic [3:0] ADDR_XBAR       = 4'd1;
  localparam logic [3:0] ADDR_FFT_SHIFT  = 4'd2;
  localparam logic [3:0] ADDR_ACC_SHIFT  = 4'd3;
  localparam logic [3:0] ADDR_ACC_COUNT  = 4'd4;
  localparam logic [3:0] ADDR_ACC_CTRL   = 4'd5;
  localparam logic [3:0] ADDR_ACC_STATUS = 4'd6;
  localparam logic [3:0] ADDR_BANK       = 4'd7;
  localparam logic [3:0] ADDR_STATUS     = 4'd8;
  localparam logic [3:0] ADDR_FLAGS      = 4'd9;

  // REVISION equals the version field of the TAP's IDCODE from revision 2.0 on. Releases 1.0
  // and 1.1 both read 1 here.
  localparam logic [15:0] PART_NUMBER = 16'hAED0;
  localparam logic [7:0]  REVISION    = 8'h03;
  localparam logic [31:0] VERSION     = {PART_NUMBER, REVISION, 8'(TAPS)};

  logic           is_read;
  logic           is_write;
  logic [3:0]     register;
  logic           in_registers;
  logic           in_window;
  logic           in_weight;
  logic           in_accum;
  logic           in_memory;
  logic           read_only;
  logic [1:0]     word;
  logic           last_word;
  logic           staged;
  logic [1:0]     status;
  logic           decided;
  logic [1:0]     decided_status;
  logic [3:0]     decided_staging;

  logic           accepted;
  logic           register_write;
  logic           commit_attempt;
  logic           memory_start;

  logic [2:0]     staging_flags;
  logic [3:0][31:0] staging;
  logic [31:0]    register_data;
  logic [11:0]    flag_clear;
  logic [11:0]    flags;

  // Decode
  assign is_read  = (access_command == COMMAND_READ);
  assign is_write = (access_command == COMMAND_WRITE);
  assign register = access_addr[3:0];

  assign in_registers = (access_addr[15:4] == 12'd0) && (register <= ADDR_FLAGS);
  assign in_window    = (access_addr[15:12] == 4'h1) && (access_addr[11:9] < 3'(TAPS));
  assign in_weight    = (access_addr[15:11] == 5'b00100);
  assign in_accum     = (access_addr[15:12] == 4'h4);
  assign in_memory    = in_window || in_weight || in_accum;

  assign read_only = in_accum || (in_registers && ((register == ADDR_VERSION) || (register == ADDR_ACC_STATUS) || (register == ADDR_STATUS)));

  assign word      = in_window ? {1'b0, access_addr[0]} : access_addr[1:0];
  assign last_word = in_window ? access_addr[0] : (access_addr[1:0] == 2'd3);
  assign staged    = in_window ? staging_flags[0] : (&staging_flags);

  // Status of the access
  // A BUSY answer changes nothing, staging included, so the host can repeat
  // the same write later.
  always_comb begin
    if (!(is_read || is_write) || !(in_registers || in_memory) || (is_write && read_only)) begin
      status = STATUS_ERROR;
    end else if (in_memory && bist_running) begin
      status = STATUS_BUSY;
    end else if (is_write && in_weight && swap_pending) begin
      status = STATUS_BUSY;
    end else if (is_write && in_memory && last_word && !staged) begin
      status = STATUS_REFUSED;
    end else begin
      status = STATUS_OK;
    end
  end

  // The status is registered to split the address decode from the writes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else begin
      decided <= access_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      decided_status  <= status;
      decided_staging <= (status == STATUS_OK) && is_write && in_memory ? 4'b0001 << word : 4'b0000;
    end
  end

  assign accepted       = decided && (decided_status == STATUS_OK);
  assign register_write = accepted && is_write && in_registers;
  assign commit_attempt = decided && is_write && in_memory && last_word && ((decided_status == STATUS_OK) || (decided_status == STATUS_REFUSED));
  assign memory_start   = accepted && in_memory && (is_read || last_word);

  // Answer to the bridge
  assign access_done   = (decided && !memory_start) || mem_ack;
  assign access_status = mem_ack ? STATUS_OK : decided_status;
  assign access_rdata  = mem_ack ? mem_rdata : register_data;

  // Register reads
  always_comb begin
    case (register)
      ADDR_VERSION:    register_data = VERSION;
      ADDR_XBAR:       register_data = {24'd0, xbar};
      ADDR_FFT_SHIFT:  register_data = {23'd0, fft_shift};
      ADDR_ACC_SHIFT:  register_data = {27'd0, acc_shift};
      ADDR_ACC_COUNT:  register_data = {16'd0, acc_count};
      ADDR_ACC_CTRL:   register_data = {30'd0, noise_sel};
      ADDR_ACC_STATUS: register_data = {acc_accepted, 14'd0, acc_done, acc_running};
      ADDR_BANK:       register_data = {30'd0, active_bank, swap_pending};
      ADDR_STATUS:     register_data = {16'd0, invalid_left, 3'd0, bist_running, realign_count};
      ADDR_FLAGS:      register_data = {20'd0, flags};
      default:         register_data = 32'd0;
    endcase
  end

  // Register writes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      xbar              <= 8'hE4;
      fft_shift         <= 9'h1FF;
      acc_shift         <= 5'd0;
      acc_count         <= 16'd1;
      noise_sel         <= 2'd0;
      fft_shift_written <= 1'b0;
      acc_start         <= 1'b0;
      swap_req          <= 1'b0;
    end else begin
      fft_shift_written <= register_write && (register == ADDR_FFT_SHIFT);
      acc_start         <= register_write && (register == ADDR_ACC_CTRL) && access_wdata[8];
      swap_req          <= register_write && (register == ADDR_BANK) && access_wdata[0] && !swap_pending;
      if (register_write) begin
        case (register)
          ADDR_XBAR:      xbar      <= access_wdata[7:0];
          ADDR_FFT_SHIFT: fft_shift <= access_wdata[8:0];
          ADDR_ACC_SHIFT: acc_shift <= access_wdata[4:0];
          ADDR_ACC_COUNT: acc_count <= access_wdata[15:0];
          ADDR_ACC_CTRL:  noise_sel <= access_wdata[1:0];
          default: ;
        endcase
      end
    end
  end

  // Status flags
  // A bit set in the cycle of its clear stays set, so an event after the
  // host's read is never lost.
  assign flag_clear = (register_write && (register == ADDR_FLAGS)) ? access_wdata[11:0] : 12'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // Event wins over clear
  assert property (@(posedge core_clk) disable iff (!rst_n)
    |(flag_set & flag_clear) |=> ((flags & $past(flag_set)) == $past(flag_set)));

  // Staging
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      staging_flags <= 3'd0;
    end else if (commit_attempt) begin
      staging_flags <= 3'd0;
    end else if (decided) begin
      staging_flags <= staging_flags | decided_staging[2:0];
    end
  end

  // The committing word lands in the staging register too, so the whole
  // memory word reaches the datapath from flip-flops.
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 4; index++) begin
      if (decided && decided_staging[index]) begin
        staging[index] <= access_wdata;
      end
    end
  end

  assign mem_wdata = staging;

  // Memory request
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
    end else begin
      mem_req <= memory_start;
    end
  end

  // The bridge holds the access fields until the next access, so these stay
  // stable from the request to the acknowledge.
  assign mem_we    = is_write;
  assign mem_class = in_window ? MEM_WINDOW : (in_weight ? MEM_WEIGHT : MEM_ACCUM);
  assign mem_addr  = in_window ? access_addr[11:1] : {1'b0, access_addr[11:2]};
  assign mem_word  = word;

endmodule
