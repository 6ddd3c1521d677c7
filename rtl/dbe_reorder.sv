// Reorder from the FFT's bit-reversed output to channel pairs, in place in two 256x32 banks.
// Word n of an output frame is bin k = bitrev9(n), written to bank k[8] at address k[7:0], so bank 0
// takes the words on output cycles 0 mod 4 and bank 1 those on 2 mod 4. Pair j = (k, 512 - k) is one
// read of each bank, one pair every 4 cycles: even k from output cycle 512, odd k from cycle 1024,
// while the next frame is being written. Everything is timed from out_first, never from the FFT latency.
module dbe_reorder (
  input  logic              core_clk,
  input  logic              rst_n,

  // FFT output, every other cycle
  input  logic              fft_valid,
  input  logic              fft_first,
  input  logic [15:0]       fft_re,
  input  logic [15:0]       fft_im,
  input  logic              fft_sat,

  // Pair data, held for the 4 cycles after pair_valid rises
  output logic              pair_valid,
  output logic [7:0]        pair_index,
  output logic [31:0]       pair_low,
  output logic [31:0]       pair_high,
  output logic              spectrum_sat,

  // Memory BIST
  input  logic              bist_sel,
  input  logic [1:0]        bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic [31:0]       bist_wdata,
  output logic [1:0][31:0]  bist_rdata
);

  // Write side
  logic [8:0] word_count;
  logic [8:0] word;
  logic [7:0] write_addr;
  logic       sat_seen;

  assign word = fft_first ? 9'd0 : word_count;

  for (genvar i = 0; i < 8; i++) begin : g_bitrev
    assign write_addr[i] = word[8-i];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_count <= 9'd0;
    end else if (fft_valid) begin
      word_count <= word + 9'd1;
    end
  end

  // Saturation anywhere in the output frame, kept with the frame until its last channel leaves
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sat_seen     <= 1'b0;
      spectrum_sat <= 1'b0;
    end else if (fft_valid) begin
      sat_seen <= (sat_seen && !fft_first) || fft_sat;
      if (word == 9'd511) begin
        spectrum_sat <= sat_seen || fft_sat;
      end
    end
  end

  // Read sequence: starts 512 cycles after out_first and runs 1,024 cycles
  logic [8:0] lead;
  logic       leading;
  logic [9:0] read_count;
  logic       reading;
  logic       restart;
  logic       read_now;
  logic [7:0] read_pair;
  logic [7:0] low_addr;

  assign restart = leading && lead == 9'd511;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lead       <= 9'd0;
      leading    <= 1'b0;
      read_count <= 10'd0;
      reading    <= 1'b0;
    end else begin
      if (fft_valid && fft_first) begin
        lead    <= 9'd1;
        leading <= 1'b1;
      end else if (leading) begin
        lead    <= lead + 9'd1;
        leading <= (lead != 9'd511);
      end
      if (restart) begin
        read_count <= 10'd0;
        reading    <= 1'b1;
      end else if (reading) begin
        read_count <= read_count + 10'd1;
        reading    <= (read_count != 10'd1023);
      end
    end
  end

  // Reads go to the macros on cycles 2 mod 4 of the output frame, between the writes on odd cycles.
  // The pair (1, 511) is then read 3 cycles after bin 511 is written, and (255, 257) 5 cycles before
  // the next frame overwrites bin 257.
  assign read_now  = reading && (read_count[1:0] == 2'd1) && !restart;
  assign read_pair = read_count[9:2];
  assign low_addr  = {read_pair[6:0], read_pair[7]};

  // A restart drops the reads of the last 2 cycles, so that pairs stay 4 cycles apart and channels
  // never come back to back. A write wins over a read only when a cut frame brings them together.
  logic [1:0]       mem_ce;
  logic [1:0]       mem_we;
  logic [1:0][7:0]  mem_addr;
  logic [31:0]      mem_wdata;
  logic [1:0][31:0] mem_rdata;
  logic             read_issued;
  logic             read_returned;
  logic [7:0]       issued_pair;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mem_ce        <= 2'b00;
      mem_we        <= 2'b00;
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
      pair_valid    <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        mem_ce[b] <= (fft_valid && word[0] == b[0]) || read_now;
        mem_we[b] <= fft_valid && word[0] == b[0];
      end
      read_issued   <= read_now;
      read_returned <= read_issued && !restart;
      pair_valid    <= read_returned;
    end
  end

  always_ff @(posedge core_clk) begin
    mem_wdata <= {fft_re, fft_im};
    mem_addr[0] <= (fft_valid && !word[0]) ? write_addr : low_addr;
    mem_addr[1] <= (fft_valid && word[0]) ? write_addr : 8'd0 - low_addr;
    if (read_now) begin
      issued_pair <= read_pair;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    dbe_sram #(.DEPTH(256), .WIDTH(32)) u_sram (
      .clk       (core_clk),
      .ce        (mem_ce[b]),
      .we        (mem_we[b]),
      .addr      (mem_addr[b]),
      .wdata     (mem_wdata),
      .rdata     (mem_rdata[b]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce[b]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  assign bist_rdata = mem_rdata;

  // Pair registers
  always_ff @(posedge core_clk) begin
    if (read_returned) begin
      pair_index <= issued_pair;
      pair_low   <= mem_rdata[0];
      pair_high  <= mem_rdata[1];
    end
  end

endmodule
