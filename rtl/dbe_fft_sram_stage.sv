// Delay-feedback stage with its delay in a single-port memory. Every word
// takes two cycles at one address: the memory reads the word that leaves, then
// writes the word that enters. A butterfly result is written one slot after
// the read that fed it, so the memory holds DEPTH - 1 words and the loop
// through the read and write registers makes up the last one.
module dbe_fft_sram_stage #(
  parameter int DEPTH      = 256,
  parameter int IN_WIDTH   = 16,
  parameter int WIDTH      = 16,
  parameter int BASE_SHIFT = 1,
  parameter int ABITS      = $clog2(DEPTH)
) (
  input  logic                       core_clk,
  input  logic                       half_clk,
  input  logic                       rst_n,
  input  logic                       phase,
  input  logic                       mem_enable,
  input  logic                       combine,
  input  logic                       rotate,
  input  logic                       shift,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0]    out_re,
  output logic signed [WIDTH-1:0]    out_im,
  input  logic                       bist_sel,
  input  logic                       bist_ce,
  input  logic                       bist_we,
  input  logic [ABITS-1:0]           bist_addr,
  input  logic [2*WIDTH-1:0]         bist_wdata,
  output logic [2*WIDTH-1:0]         bist_rdata
);

  logic [ABITS-1:0]        address;
  logic [2*WIDTH-1:0]      read_data;
  logic [2*WIDTH-1:0]      read_q;
  logic [2*WIDTH-1:0]      write_q;
  logic signed [WIDTH-1:0] sum_re;
  logic signed [WIDTH-1:0] sum_im;
  logic signed [WIDTH-1:0] diff_re;
  logic signed [WIDTH-1:0] diff_im;

  // One address a word, read in the cycle with phase low, written with phase high
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      address <= '0;
    else if (phase)
      address <= address == ABITS'(DEPTH - 2) ? '0 : address + 1'b1;
  end

  dbe_sram #(
    .DEPTH(DEPTH),
    .WIDTH(2 * WIDTH)
  ) u_sram (
    .clk       (core_clk),
    .ce        (mem_enable),
    .we        (phase),
    .addr      (address),
    .wdata     (write_q),
    .rdata     (read_data),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata = read_data;

  // The write cycle reads the same address again, so read_q holds for both cycles of a word
  always_ff @(posedge core_clk) begin
    read_q  <= read_data;
    write_q <= {diff_re, diff_im};
  end

  dbe_fft_butterfly #(
    .IN_WIDTH  (IN_WIDTH),
    .WIDTH     (WIDTH),
    .BASE_SHIFT(BASE_SHIFT)
  ) u_butterfly (
    .combine(combine),
    .rotate (rotate),
    .shift  (shift),
    .held_re(read_q[2*WIDTH-1:WIDTH]),
    .held_im(read_q[WIDTH-1:0]),
    .new_re (in_re),
    .new_im (in_im),
    .sum_re (sum_re),
    .sum_im (sum_im),
    .diff_re(diff_re),
    .diff_im(diff_im)
  );

  always_ff @(posedge half_clk) begin
    out_re <= sum_re;
    out_im <= sum_im;
  end

endmodule
