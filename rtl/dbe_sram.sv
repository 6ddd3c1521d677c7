// Single-port SRAM macro with the BIST multiplexer in front of it.
// The macro is chosen by depth and width; unused bits of a wider macro are tied low.
module dbe_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [ABITS-1:0] addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [ABITS-1:0] bist_addr,
  input  logic [WIDTH-1:0] bist_wdata
);

  logic             mem_ce;
  logic             mem_we;
  logic [ABITS-1:0] mem_addr;
  logic [WIDTH-1:0] mem_wdata;

  // BIST multiplexer
  assign mem_ce    = bist_sel ? bist_ce    : ce;
  assign mem_we    = bist_sel ? bist_we    : we;
  assign mem_addr  = bist_sel ? bist_addr  : addr;
  assign mem_wdata = bist_sel ? bist_wdata : wdata;

  generate
    if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk    (clk),
        .ce_in  (mem_ce),
        .we_in  (mem_we),
        .addr_in(mem_addr),
        .wd_in  (mem_wdata),
        .rd_out (rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk    (clk),
        .ce_in  (mem_ce),
        .we_in  (mem_we),
        .addr_in(mem_addr),
        .wd_in  (mem_wdata),
        .rd_out (rdata)
      );
    end else if (DEPTH == 128 && WIDTH == 36) begin : g_128x64
      // The kit's only 128-word memory is 64 bits wide; bits 63:36 are never written
      /* verilator lint_off UNUSEDSIGNAL */
      logic [63:0] macro_rdata;
      /* verilator lint_on UNUSEDSIGNAL */

      fakeram7_128x64 u_macro (
        .clk    (clk),
        .ce_in  (mem_ce),
        .we_in  (mem_we),
        .addr_in(mem_addr),
        .wd_in  ({28'd0, mem_wdata}),
        .rd_out (macro_rdata)
      );

      assign rdata = macro_rdata[35:0];
    end else if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk    (clk),
        .ce_in  (mem_ce),
        .we_in  (mem_we),
        .addr_in(mem_addr),
        .wd_in  (mem_wdata),
        .rd_out (rdata)
      );
    end
  endgenerate

endmodule
