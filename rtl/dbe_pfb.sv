// Polyphase filter: y[p] = sat16((sum of c_t[p] x_{m-t}[p] + 128) >> 8) over TAPS frames, one sample a cycle.
// The tap delay keeps 8 samples a word in two 256x64 macros (even words in macro 0, odd in macro 1),
// sample p of frame m at word (128 m + p/8) mod 512. Within each group of 8 samples the word of the
// current frame is written and the words of the next group of the older frames are read ahead into byte
// shift registers, one per delayed tap, whose low byte is the multiplier operand.
module dbe_pfb
  import dbe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  // Registered slice inputs
  input  logic [7:0]            samp_data,
  input  logic                  samp_frame,
  input  logic [16*TAPS-1:0]    win_coef,

  // Filter output, one sample a cycle
  output logic                  filt_valid,
  output logic                  filt_start,
  output logic                  filt_odd,
  output logic [15:0]           filt_data,

  // Memory BIST
  input  logic                  bist_sel,
  input  logic [1:0]            bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic [63:0]           bist_wdata,
  output logic [1:0][63:0]      bist_rdata
);

  localparam int DELAYED = TAPS - 1;
  localparam int LEVELS = $clog2(TAPS);
  localparam int SUM_BITS = 24 + LEVELS;
  localparam int LEVEL_BITS = SUM_BITS - 1;
  localparam int SHIFTED_BITS = SUM_BITS - 8;
  localparam logic signed [LEVEL_BITS-1:0] ROUND = LEVEL_BITS'(128);
  localparam logic signed [SHIFTED_BITS-1:0] MAX_OUT = SHIFTED_BITS'(32767);
  localparam logic signed [SHIFTED_BITS-1:0] MIN_OUT = SHIFTED_BITS'(-32768);

  function automatic int terms(input int level);
    return (TAPS + (1 << level) - 1) >> level;
  endfunction

  // Frame position of the sample at the input
  logic [9:0] expected_position;
  logic [1:0] expected_frame;
  logic [9:0] position;
  logic [1:0] frame;
  logic [6:0] group;
  logic [2:0] phase;

  // A frame pulse away from position 0 starts a new frame at once
  assign position = samp_frame ? 10'd0 : expected_position;
  assign frame    = (samp_frame && expected_position != 10'd0) ? expected_frame + 2'd1 : expected_frame;
  assign group    = position[9:3];
  assign phase    = position[2:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      expected_position <= 10'd0;
      expected_frame    <= 2'd0;
    end else begin
      expected_position <= position + 10'd1;
      expected_frame    <= (position == 10'd1023) ? frame + 2'd1 : frame;
    end
  end

  // Delay memory schedule in each group of 8 samples: the word of this frame is complete at
  // phase 7 and written in the next cycle, and tap t reads its next word at phase 6 - t, so
  // that the word arrives at phase 8 - t, when t - 1 bytes of the current word are still due.
  logic                  write_now;
  logic                  read_now;
  logic [2:0]            read_tap;
  logic [8:0]            word;

  assign write_now = (phase == 3'd7);
  assign read_now  = (phase <= 3'd5) && (phase >= 3'(7 - TAPS));
  assign read_tap  = 3'd6 - phase;
  assign word      = write_now ? {frame, group} : {frame - read_tap[1:0], group} + 9'd1;

  logic [1:0]            mem_ce;
  logic                  mem_we;
  logic [7:0]            mem_addr;
  logic [63:0]           mem_wdata;
  logic [1:0][63:0]      mem_rdata;
  logic [DELAYED:1]      access_tap;
  logic [DELAYED:1]      load_tap;
  logic                  read_macro;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mem_ce     <= 2'b00;
      access_tap <= '0;
      load_tap   <= '0;
    end else begin
      mem_ce     <= (write_now || read_now) ? (word[0] ? 2'b10 : 2'b01) : 2'b00;
      access_tap <= '0;
      if (read_now) begin
        access_tap[read_tap] <= 1'b1;
      end
      load_tap   <= access_tap;
    end
  end

  // The write data register assembles the word as the samples go by
  always_ff @(posedge core_clk) begin
    mem_we     <= write_now;
    mem_addr   <= word[8:1];
    mem_wdata  <= {samp_data, mem_wdata[63:8]};
    read_macro <= mem_ce[1];
  end

  for (genvar i = 0; i < 2; i++) begin : g_delay
    dbe_sram #(.DEPTH(256), .WIDTH(64)) u_sram (
      .clk       (core_clk),
      .ce        (mem_ce[i]),
      .we        (mem_we),
      .addr      (mem_addr),
      .wdata     (mem_wdata),
      .rdata     (mem_rdata[i]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce[i]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  assign bist_rdata = mem_rdata;

  // Byte shift registers of the delayed taps
  logic [63:0] read_word;
  logic [DELAYED:0][7:0] tap_sample;

  assign read_word     = read_macro ? mem_rdata[1] : mem_rdata[0];
  assign tap_sample[0] = samp_data;

  for (genvar t = 1; t <= DELAYED; t++) begin : g_tap
    localparam int KEEP = t - 1;
    logic [8*(8+KEEP)-1:0] shifter;
    logic [8*(8+KEEP)-1:0] shifted;

    always_comb begin
      shifted = shifter >> 8;
      if (load_tap[t]) begin
        shifted[8*KEEP +: 64] = read_word;
      end
    end

    always_ff @(posedge core_clk) begin
      shifter <= shifted;
    end

    assign tap_sample[t] = shifter[7:0];
  end

  // Products, then a tree of sums with the rounding constant in its first level
  logic signed [23:0]         product [TAPS];
  logic signed [SUM_BITS-1:0] total;
  logic signed [SHIFTED_BITS-1:0] shifted_total;

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      product[t] <= $signed(tap_sample[t]) * $signed(win_coef[16*t +: 16]);
    end
  end

  logic signed [LEVEL_BITS-1:0] level_sum [1:LEVELS-1][TAPS];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < terms(1); i++) begin
      level_sum[1][i] <= LEVEL_BITS'(product[2*i])
                       + ((2*i + 1 < TAPS) ? LEVEL_BITS'(product[2*i+1]) : '0)
                       + ((i == 0) ? ROUND : '0);
    end
    for (int l = 2; l < LEVELS; l++) begin
      for (int i = 0; i < terms(l); i++) begin
        level_sum[l][i] <= level_sum[l-1][2*i]
                         + ((2*i + 1 < terms(l-1)) ? level_sum[l-1][2*i+1] : '0);
      end
    end
  end

  assign total         = SUM_BITS'(level_sum[LEVELS-1][0]) + SUM_BITS'(level_sum[LEVELS-1][1]);
  assign shifted_total = SHIFTED_BITS'(total >>> 8);

  always_ff @(posedge core_clk) begin
    if (shifted_total > MAX_OUT) begin
      filt_data <= 16'h7fff;
    end else if (shifted_total < MIN_OUT) begin
      filt_data <= 16'h8000;
    end else begin
      filt_data <= shifted_total[15:0];
    end
  end

  // Position tags travel with the sample: product, LEVELS - 1 sums, output
  localparam int DEPTH = LEVELS + 1;
  logic [DEPTH-1:0] valid_pipe;
  logic [DEPTH-1:0] start_pipe;
  logic [DEPTH-1:0] odd_pipe;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      start_pipe <= '0;
      odd_pipe   <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], 1'b1};
      start_pipe <= {start_pipe[DEPTH-2:0], position == 10'd0};
      odd_pipe   <= {odd_pipe[DEPTH-2:0], position[0]};
    end
  end

  assign filt_valid = valid_pipe[DEPTH-1];
  assign filt_start = start_pipe[DEPTH-1];
  assign filt_odd   = odd_pipe[DEPTH-1];

endmodule
