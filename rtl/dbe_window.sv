// Window coefficient store and the coefficient register that feeds all four slices.
// Each tap macro is read once every four cycles, three cycles ahead of the
// position whose word it holds, and the word register is loaded just as the
// counter reaches that word. The host takes any cycle the read does not need.
module dbe_window
  import dbe_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  input  logic [9:0]                position,
  output logic [16*TAPS-1:0]        win_coef,

  // Host access
  input  logic                      host_load,
  input  logic [63:0]               host_wdata,
  input  logic                      host_req,
  input  logic                      host_we,
  input  logic [2:0]                host_tap,
  input  logic [7:0]                host_word,
  input  logic                      host_half,
  output logic                      host_issue,
  output logic [31:0]               host_rdata,

  // Memory BIST
  input  logic                      bist_sel,
  input  logic [TAPS-1:0]           bist_ce,
  input  logic                      bist_we,
  input  logic [7:0]                bist_addr,
  input  logic [63:0]               bist_wdata,
  output logic [TAPS-1:0][63:0]     bist_rdata
);

  localparam int TAP_SLOTS = 2 ** $clog2(TAPS);

  logic                   read_now;
  logic                   word_load;
  logic [TAPS-1:0]        ce_q;
  logic                   we_q;
  logic [7:0]             addr_q;
  logic [63:0]            wdata_q;
  logic [TAPS-1:0][63:0]  rdata;
  logic [TAPS-1:0][63:0]  word_q;
  logic                   host_read_1;
  logic                   host_read_2;
  logic [TAP_SLOTS-1:0][63:0] host_words;

  // Read slot
  // Position 4w + 1 reads word w + 1, which reaches the word register as the
  // counter turns to 4w + 4.
  assign read_now   = (position[1:0] == 2'd1);
  assign word_load  = (position[1:0] == 2'd3);
  assign host_issue = host_req && !read_now;

  // Macro input registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= 1'b0;
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        ce_q[tap] <= read_now || (host_issue && (host_tap == 3'(tap)));
      end
      we_q <= !read_now && host_issue && host_we;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_now) begin
      addr_q <= position[9:2] + 8'd1;
    end else begin
      addr_q <= host_word;
    end
    if (host_load) begin
      wdata_q <= host_wdata;
    end
  end

  // Tap macros
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    dbe_sram #(
      .DEPTH(256),
      .WIDTH(64)
    ) u_sram (
      .clk       (core_clk),
      .ce        (ce_q[tap]),
      .we        (we_q),
      .addr      (addr_q),
      .wdata     (wdata_q),
      .rdata     (rdata[tap]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce[tap]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  assign bist_rdata = rdata;

  // Word and coefficient registers
  always_ff @(posedge core_clk) begin
    if (word_load) begin
      word_q <= rdata;
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      win_coef[16*tap +: 16] <= word_q[tap][16*position[1:0] +: 16];
    end
  end

  // Host read data
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      host_read_1 <= 1'b0;
      host_read_2 <= 1'b0;
    end else begin
      host_read_1 <= host_issue && !host_we;
      host_read_2 <= host_read_1;
    end
  end

  // The decoder never sends a tap number past TAPS, but the read must still be
  // defined for one, so those slots read zero.
  always_comb begin
    host_words           = '0;
    host_words[TAPS-1:0] = rdata;
  end

  always_ff @(posedge core_clk) begin
    if (host_read_2) begin
      host_rdata <= host_words[host_tap[$clog2(TAPS)-1:0]][32*host_half +: 32];
    end
  end

endmodule
