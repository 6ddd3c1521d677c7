// March C- engine for a group of single-port macros, run one macro after another at core speed.
// Each macro gets up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over its own depth,
// with all-zero and all-one words. Every macro input is driven from a register of this engine, and
// the selected macro's read data is registered once before it is compared under its data mask.
module dbe_mbist #(
  parameter int MACROS = 6,
  parameter int ABITS = 8,
  parameter int DBITS = 64,
  parameter logic [MACROS*DBITS-1:0] DATA_MASK = '1,
  parameter logic [MACROS-1:0] HALF_DEPTH = '0
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          start,
  output logic                          active,
  output logic                          done,
  output logic [MACROS-1:0]             fail,
  output logic [MACROS-1:0]             ce,
  output logic                          we,
  output logic [ABITS-1:0]              addr,
  output logic [DBITS-1:0]              wdata,
  input  logic [MACROS-1:0][DBITS-1:0]  rdata
);

  localparam int MBITS = (MACROS > 1) ? $clog2(MACROS) : 1;
  localparam logic [MBITS-1:0] LAST_MACRO = MBITS'(MACROS - 1);
  localparam logic [ABITS-1:0] FULL_TOP = '1;
  localparam logic [ABITS-1:0] HALF_TOP = FULL_TOP >> 1;
  localparam logic [2**MBITS-1:0] HALF_BY_INDEX = (2**MBITS)'(HALF_DEPTH);

  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Access being presented to the macros
  logic                issuing;
  logic [MBITS-1:0]    macro_index;
  logic [2:0]          element;
  logic                second;
  logic                write_bit;

  // Next access
  logic                next_issuing;
  logic [MBITS-1:0]    next_macro;
  logic [2:0]          next_element;
  logic                next_second;
  logic [ABITS-1:0]    next_addr;
  logic                two_ops;
  logic                down;
  logic [ABITS-1:0]    top_addr;
  logic [ABITS-1:0]    end_addr;
  logic                reading;
  logic                expect_bit;

  // Compare pipeline
  logic                last_read;
  logic                last_compare;
  logic [MACROS-1:0]   read_select;
  logic [MACROS-1:0]   compare_select;
  logic                read_expect;
  logic                compare_expect;
  logic [DBITS-1:0]    selected;
  logic [DBITS-1:0]    read_word;
  logic [DBITS-1:0]    expected;
  logic                mismatch;

  // Sequence through addresses, elements and macros
  assign two_ops  = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down     = (element == 3'd3) || (element == 3'd4);
  assign top_addr = HALF_BY_INDEX[macro_index] ? HALF_TOP : FULL_TOP;
  assign end_addr = down ? '0 : top_addr;

  always_comb begin
    next_issuing = issuing;
    next_macro   = macro_index;
    next_element = element;
    next_second  = 1'b0;
    next_addr    = addr;
    if (two_ops && !second) begin
      next_second = 1'b1;
    end else if (addr != end_addr) begin
      next_addr = down ? addr - 1'b1 : addr + 1'b1;
    end else if (element != LAST_ELEMENT) begin
      next_element = element + 1'b1;
      next_addr    = (element == 3'd2 || element == 3'd3) ? top_addr : '0;
    end else if (macro_index != LAST_MACRO) begin
      next_macro   = macro_index + 1'b1;
      next_element = 3'd0;
      next_addr    = '0;
    end else begin
      next_issuing = 1'b0;
    end
  end

  assign reading    = issuing && !we;
  assign expect_bit = (element == 3'd2) || (element == 3'd4);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      issuing     <= 1'b0;
      ce          <= '0;
      we          <= 1'b0;
      write_bit   <= 1'b0;
      addr        <= '0;
      macro_index <= '0;
      element     <= 3'd0;
      second      <= 1'b0;
    end else if (start) begin
      active      <= 1'b1;
      issuing     <= 1'b1;
      ce          <= MACROS'(1);
      we          <= 1'b1;
      write_bit   <= 1'b0;
      addr        <= '0;
      macro_index <= '0;
      element     <= 3'd0;
      second      <= 1'b0;
    end else begin
      if (last_compare) begin
        active <= 1'b0;
      end
      if (issuing) begin
        issuing     <= next_issuing;
        macro_index <= next_macro;
        element     <= next_element;
        second      <= next_second;
        addr        <= next_addr;
        ce          <= next_issuing ? (MACROS'(1) << next_macro) : '0;
        we          <= (next_element == 3'd0) || next_second;
        write_bit   <= (next_element == 3'd1) || (next_element == 3'd3);
      end
    end
  end

  assign wdata = {DBITS{write_bit}};

  // Register the selected macro's data, then compare
  always_comb begin
    selected = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (read_select[m]) begin
        selected = selected | (rdata[m] & DATA_MASK[m*DBITS +: DBITS]);
      end
    end
  end

  always_comb begin
    expected = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (compare_select[m]) begin
        expected = expected | ({DBITS{compare_expect}} & DATA_MASK[m*DBITS +: DBITS]);
      end
    end
  end

  assign mismatch = |(read_word ^ expected);

  always_ff @(posedge core_clk) begin
    read_word      <= selected;
    read_expect    <= expect_bit;
    compare_expect <= read_expect;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || start) begin
      read_select    <= '0;
      compare_select <= '0;
      last_read      <= 1'b0;
      last_compare   <= 1'b0;
    end else begin
      read_select    <= reading ? ce : '0;
      compare_select <= read_select;
      last_read      <= issuing && !next_issuing;
      last_compare   <= last_read;
    end
  end

  // Status
  always_ff @(posedge core_clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (mismatch) begin
        fail <= fail | compare_select;
      end
      if (last_compare) begin
        done <= 1'b1;
      end
    end
  end

endmodule
