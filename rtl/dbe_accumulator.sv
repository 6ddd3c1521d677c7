// Power and cross-power accumulator of one sideband, fed by both combiners.
// Per channel it forms |A|^2 and A times B conjugate's real part in the first
// cycle and |B|^2 and the imaginary part in the second, with two squarers and two
// multipliers, and adds the shifted products into the sums of the channel's
// macro. Each macro holds one channel of every pair and spends two of its four
// cycles on the read and the write, which leaves the other two to the host.
// A write in which a shifted product or a sum saturated raises saturated for a
// cycle.
module dbe_accumulator
  import dbe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic                 operand_load,
  input  logic [4:0]           shift,

  // Read-modify-write, one macro per channel of a pair
  input  logic [1:0]           read_issue,
  input  logic [7:0]           read_pair,
  input  logic [1:0]           write_issue,
  input  logic [7:0]           write_pair,
  input  logic                 write_first,
  output logic                 saturated,

  // Host access
  input  logic                 host_req,
  input  logic                 host_second,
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

  logic [1:0]              claim;
  logic [1:0]              ce_q;
  logic [1:0]              we_q;
  logic [1:0][7:0]         addr_q;
  logic [127:0]            wdata_q;
  logic [1:0][127:0]       rdata;
  logic                    read_1;
  logic                    read_second_1;
  logic                    read_2;
  logic                    read_second_2;
  logic                    host_read_1;
  logic                    host_read_2;

  logic signed [15:0]      square_0_q;
  logic signed [15:0]      square_1_q;
  logic signed [15:0]      cross0_a_q;
  logic signed [15:0]      cross0_b_q;
  logic signed [15:0]      cross1_a_q;
  logic signed [15:0]      cross1_b_q;
  logic [2:0]              first_part;
  logic [31:0]             square_0;
  logic [31:0]             square_1;
  logic signed [31:0]      cross0;
  logic signed [31:0]      cross1;
  logic signed [32:0]      power_sum;
  logic signed [32:0]      cross_sum;
  logic signed [32:0]      power_shifted;
  logic signed [32:0]      cross_shifted;
  logic [31:0]             power_term;
  logic [31:0]             cross_term;
  logic [31:0]             power_held;
  logic [31:0]             cross_held;
  logic                    power_term_clipped;
  logic                    cross_term_clipped;
  logic                    power_held_clipped;
  logic                    cross_held_clipped;
  logic [3:0][31:0]        old_q;
  logic [3:0][31:0]        fresh;
  logic [3:0]              fresh_clipped;
  logic [3:0][32:0]        total;
  logic [3:0]              total_clipped;

  // Operand registers
  // First cycle: Ar^2 + Ai^2 and Ar Br + Ai Bi. Second cycle: Br^2 + Bi^2 and
  // Ai Br - Ar Bi. The combiners overwrite the real halves first, so Ar and Br
  // reach the second cycle through the operand registers that held them.
  always_ff @(posedge core_clk) begin
    if (operand_load) begin
      square_0_q <= a[31:16];
      square_1_q <= a[15:0];
      cross0_a_q <= a[31:16];
      cross0_b_q <= b[31:16];
      cross1_a_q <= a[15:0];
      cross1_b_q <= b[15:0];
    end else begin
      square_0_q <= cross0_b_q;
      square_1_q <= b[15:0];
      cross0_a_q <= a[15:0];
      cross1_a_q <= cross0_a_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_part <= '0;
    end else begin
      first_part <= {first_part[1:0], operand_load};
    end
  end

  // Products
  dbe_squarer u_square_0 (
    .core_clk(core_clk),
    .a       (square_0_q),
    .square  (square_0)
  );

  dbe_squarer u_square_1 (
    .core_clk(core_clk),
    .a       (square_1_q),
    .square  (square_1)
  );

  dbe_multiplier u_cross0 (
    .core_clk(core_clk),
    .a       (cross0_a_q),
    .b       (cross0_b_q),
    .product (cross0)
  );

  dbe_multiplier u_cross1 (
    .core_clk(core_clk),
    .a       (cross1_a_q),
    .b       (cross1_b_q),
    .product (cross1)
  );

  // Sums at full precision, shifted and saturated
  assign power_sum = 33'(square_0) + 33'(square_1);
  assign cross_sum = first_part[2] ? 33'(cross0) + 33'(cross1) : 33'(cross0) - 33'(cross1);

  assign power_shifted = power_sum >>> shift;
  assign cross_shifted = cross_sum >>> shift;

  // The first cycle's terms are held a cycle so that all four words meet the old sums together.
  always_ff @(posedge core_clk) begin
    power_term         <= saturate(power_shifted);
    cross_term         <= saturate(cross_shifted);
    power_term_clipped <= clips(power_shifted);
    cross_term_clipped <= clips(cross_shifted);
    power_held         <= power_term;
    cross_held         <= cross_term;
    power_held_clipped <= power_term_clipped;
    cross_held_clipped <= cross_term_clipped;
  end

  // Macro input registers
  assign claim      = read_issue | write_issue;
  assign host_issue = host_req && !claim[host_second];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        ce_q[macro] <= claim[macro] || (host_issue && (host_second == 1'(macro)));
        we_q[macro] <= write_issue[macro];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (read_issue[macro]) begin
        addr_q[macro] <= read_pair;
      end else if (write_issue[macro]) begin
        addr_q[macro] <= write_pair;
      end else begin
        addr_q[macro] <= host_pair;
      end
    end
  end

  // Saturating add, or a plain write for the first spectrum
  // Word order: power of A, power of B, real and imaginary part of A B*.
  assign fresh         = {cross_term, cross_held, power_term, power_held};
  assign fresh_clipped = {cross_term_clipped, cross_held_clipped, power_term_clipped, power_held_clipped};

  for (genvar index = 0; index < 4; index++) begin : g_add
    assign total[index]         = 33'($signed(old_q[index])) + 33'($signed(fresh[index]));
    assign total_clipped[index] = clips(total[index]);
  end

  always_ff @(posedge core_clk) begin
    if (write_issue != 2'b00) begin
      if (write_first) begin
        wdata_q <= fresh;
      end else begin
        wdata_q <= {saturate(total[3]), saturate(total[2]), saturate(total[1]), saturate(total[0])};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (write_issue != 2'b00) && ((|fresh_clipped) || (!write_first && (|total_clipped)));
    end
  end

  // Sum macros
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    dbe_sram #(
      .DEPTH(256),
      .WIDTH(128)
    ) u_sram (
      .clk       (core_clk),
      .ce        (ce_q[macro]),
      .we        (we_q[macro]),
      .addr      (addr_q[macro]),
      .wdata     (wdata_q),
      .rdata     (rdata[macro]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce[macro]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  assign bist_rdata = rdata;

  // Old sums
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= read_issue != 2'b00;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge core_clk) begin
    read_second_1 <= read_issue[1];
    read_second_2 <= read_second_1;
    if (read_2) begin
      old_q <= rdata[read_second_2];
    end
  end

  // Host read data
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      host_read_1 <= 1'b0;
      host_read_2 <= 1'b0;
    end else begin
      host_read_1 <= host_issue;
      host_read_2 <= host_read_1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (host_read_2) begin
      host_rdata <= rdata[host_second][32*host_word +: 32];
    end
  end

  function automatic logic clips(input logic signed [32:0] value);
    return value[32] != value[31];
  endfunction

  function automatic logic [31:0] saturate(input logic signed [32:0] value);
    if (clips(value)) begin
      return value[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      return value[31:0];
    end
  endfunction

endmodule
