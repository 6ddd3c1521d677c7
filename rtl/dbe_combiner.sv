// Sideband combiner of one polarization, with its active and standby weight banks.
// It forms U = S1 + Wu S2 and L = S2 + Wl S1. A channel arrives every other
// cycle, so each complex product uses two real multipliers over two cycles, the
// real part first. The active bank is read for every channel, one cycle before
// the channel leaves the slices, and its half of the word goes straight into the
// operand registers. Each half of the sideband registers keeps a bit that says
// whether U or L was saturated in it.
module dbe_combiner
  import dbe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic [31:0]          s1,
  input  logic [31:0]          s2,

  // Channel timing
  input  logic                 weight_read,
  input  logic [7:0]           weight_pair,
  input  logic                 read_bank,
  input  logic                 operand_load,
  input  logic                 operand_second,

  output logic [31:0]          usb,
  output logic [31:0]          lsb,
  output logic                 saturated,

  // Host access
  input  logic [127:0]         host_wdata,
  input  logic                 host_req,
  input  logic                 host_we,
  input  logic                 host_bank,
  input  logic [7:0]           host_pair,
  input  logic [1:0]           host_word,
  output logic                 host_issue,
  output logic [31:0]          host_rdata,

  // Memory BIST
  input  logic                 bist_sel,
  input  logic [1:0]           bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic [127:0]         bist_wdata,
  output logic [1:0][127:0]    bist_rdata
);

  logic [1:0]             claim;
  logic [1:0]             ce_q;
  logic [1:0]             we_q;
  logic [1:0][7:0]        addr_q;
  logic [1:0][127:0]      rdata;
  logic                   bank_q;
  logic                   host_read_1;
  logic                   host_read_2;

  logic [31:0]            wu_q;
  logic [31:0]            wl_q;
  logic signed [15:0]     u0_q;
  logic signed [15:0]     u1_q;
  logic signed [15:0]     l0_q;
  logic signed [15:0]     l1_q;
  logic [3:1][15:0]       u_add;
  logic [3:1][15:0]       l_add;
  logic [3:0]             real_part;
  logic signed [31:0]     u0_product;
  logic signed [31:0]     u1_product;
  logic signed [31:0]     l0_product;
  logic signed [31:0]     l1_product;
  logic signed [32:0]     u_sum;
  logic signed [32:0]     l_sum;
  logic signed [33:0]     u_total;
  logic signed [33:0]     l_total;
  logic [15:0]            u_value;
  logic [15:0]            l_value;
  logic                   clipped;
  logic                   real_clipped;
  logic                   imag_clipped;

  // Stream plus product rounded to 14 fraction bits.
  // The rounding half sits just below the stream's lowest bit, so one add serves.
  function automatic logic signed [33:0] round_add(input logic [15:0] stream, input logic signed [32:0] product);
    return $signed({{4{stream[15]}}, stream, 1'b1, 13'd0}) + 34'(product);
  endfunction

  function automatic logic clips(input logic signed [33:0] total);
    return (total >= 34'sd536870912) || (total < -34'sd536870912);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [33:0] total);
    if (total >= 34'sd536870912) begin
      return 16'h7FFF;
    end else if (total < -34'sd536870912) begin
      return 16'h8000;
    end else begin
      return total[29:14];
    end
  endfunction

  // Macro input registers
  // Write data comes from the host port's register, which both combiners share.
  // The host only ever addresses the standby bank, but a swap can turn its
  // target active while it waits, so it yields to the read on either bank.
  assign claim[0]   = weight_read && !read_bank;
  assign claim[1]   = weight_read && read_bank;
  assign host_issue = host_req && !claim[host_bank];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        ce_q[bank] <= claim[bank] || (host_issue && (host_bank == 1'(bank)));
        we_q[bank] <= !claim[bank] && host_issue && host_we;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (claim[bank]) begin
        addr_q[bank] <= weight_pair;
      end else begin
        addr_q[bank] <= host_pair;
      end
    end
  end

  // Weight banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    dbe_sram #(
      .DEPTH(256),
      .WIDTH(128)
    ) u_sram (
      .clk       (core_clk),
      .ce        (ce_q[bank]),
      .we        (we_q[bank]),
      .addr      (addr_q[bank]),
      .wdata     (host_wdata),
      .rdata     (rdata[bank]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce[bank]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  assign bist_rdata = rdata;

  always_ff @(posedge core_clk) begin
    if (weight_read) begin
      bank_q <= read_bank;
    end
  end

  // Operand registers
  // The real part's operands come from the crossbar registers. For the
  // imaginary part the stream operands of each product trade places, so no
  // copy of the channel is held. The weights stay for both.
  always_ff @(posedge core_clk) begin
    if (operand_load) begin
      if (operand_second) begin
        wu_q <= rdata[bank_q][95:64];
        wl_q <= rdata[bank_q][127:96];
      end else begin
        wu_q <= rdata[bank_q][31:0];
        wl_q <= rdata[bank_q][63:32];
      end
      u0_q <= s2[31:16];
      u1_q <= s2[15:0];
      l0_q <= s1[31:16];
      l1_q <= s1[15:0];
    end else begin
      u0_q <= u1_q;
      u1_q <= u0_q;
      l0_q <= l1_q;
      l1_q <= l0_q;
    end
  end

  // The part of the other stream that each sum adds follows its product. It
  // leaves from the other sideband's operand register, which holds that part.
  always_ff @(posedge core_clk) begin
    u_add[1]   <= l0_q;
    l_add[1]   <= u0_q;
    u_add[3:2] <= u_add[2:1];
    l_add[3:2] <= l_add[2:1];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      real_part <= '0;
    end else begin
      real_part <= {real_part[2:0], operand_load};
    end
  end

  // Products
  dbe_multiplier u_mult_u0 (
    .core_clk(core_clk),
    .a       (wu_q[31:16]),
    .b       (u0_q),
    .product (u0_product)
  );

  dbe_multiplier u_mult_u1 (
    .core_clk(core_clk),
    .a       (wu_q[15:0]),
    .b       (u1_q),
    .product (u1_product)
  );

  dbe_multiplier u_mult_l0 (
    .core_clk(core_clk),
    .a       (wl_q[31:16]),
    .b       (l0_q),
    .product (l0_product)
  );

  dbe_multiplier u_mult_l1 (
    .core_clk(core_clk),
    .a       (wl_q[15:0]),
    .b       (l1_q),
    .product (l1_product)
  );

  // Complex product, real part then imaginary part
  always_ff @(posedge core_clk) begin
    if (real_part[2]) begin
      u_sum <= 33'(u0_product) - 33'(u1_product);
      l_sum <= 33'(l0_product) - 33'(l1_product);
    end else begin
      u_sum <= 33'(u0_product) + 33'(u1_product);
      l_sum <= 33'(l0_product) + 33'(l1_product);
    end
  end

  // Add the other stream, round and saturate
  assign u_total = round_add(u_add[3], u_sum);
  assign l_total = round_add(l_add[3], l_sum);
  assign u_value = saturate(u_total);
  assign l_value = saturate(l_total);
  assign clipped = clips(u_total) || clips(l_total);

  // Sideband registers
  // The real half is written a cycle before the imaginary half, so a whole
  // channel is present only in the cycle that sb_valid marks.
  always_ff @(posedge core_clk) begin
    if (real_part[3]) begin
      usb[31:16] <= u_value;
      lsb[31:16] <= l_value;
    end else begin
      usb[15:0]  <= u_value;
      lsb[15:0]  <= l_value;
    end
  end

  // Saturation of the channel in the sideband registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      real_clipped <= 1'b0;
      imag_clipped <= 1'b0;
    end else if (real_part[3]) begin
      real_clipped <= clipped;
    end else begin
      imag_clipped <= clipped;
    end
  end

  assign saturated = real_clipped || imag_clipped;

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

  always_ff @(posedge core_clk) begin
    if (host_read_2) begin
      host_rdata <= rdata[host_bank][32*host_word +: 32];
    end
  end

endmodule
