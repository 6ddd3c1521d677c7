// Reorder and split with mutant 98 beside the original chan_ovf
module miter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        fft_valid,
  input  logic        fft_first,
  input  logic [15:0] fft_re,
  input  logic [15:0] fft_im,
  input  logic        fft_sat,
  input  logic        bist_sel,
  input  logic [1:0]  bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        free_pair_valid
);

  logic             pair_valid;
  logic [7:0]       pair_index;
  logic [31:0]      pair_low;
  logic [31:0]      pair_high;
  logic             spectrum_sat;
  logic [1:0][31:0] bist_rdata;
  logic             split_valid;
  logic             chan_valid;
  logic             chan_first;
  logic [8:0]       chan_index;
  logic [31:0]      chan_data;
  logic             chan_ovf;
  logic             chan_ovf_mutant;

  dbe_reorder u_reorder (
    .core_clk, .rst_n, .fft_valid, .fft_first, .fft_re, .fft_im, .fft_sat,
    .pair_valid, .pair_index, .pair_low, .pair_high, .spectrum_sat,
    .bist_sel, .bist_ce, .bist_we, .bist_addr, .bist_wdata, .bist_rdata);

  // The timing control feeds the split pairs at any spacing
`ifdef FREE_PAIR_VALID
  assign split_valid = free_pair_valid;
`else
  assign split_valid = pair_valid;
`endif

  split_pair u_split (
    .core_clk, .rst_n, .pair_valid(split_valid), .pair_index, .pair_low, .pair_high, .spectrum_sat,
    .chan_valid, .chan_first, .chan_index, .chan_data, .chan_ovf, .chan_ovf_mutant);

  // Reset in the first cycle, free afterwards
  logic started = 1'b0;

  always_ff @(posedge core_clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  always_comb
    if (started)
      assert (chan_ovf == chan_ovf_mutant);

  // The direct control needs a trace of over 500 cycles, which the solver
  // finds in seconds only when the stimulus is pinned: one frame that
  // saturates, so its first pairs leave the reorder at cycle 517 with
  // spectrum_sat set
`ifdef PINNED_STIMULUS
  logic [9:0] cycle = '0;

  always_ff @(posedge core_clk)
    if (cycle != '1)
      cycle <= cycle + 10'd1;

  always_comb
    if (started) begin
      assume (rst_n);
      assume (!bist_sel);
      assume (fft_valid);
      assume (fft_sat);
      assume (fft_first == (cycle == 10'd1));
    end
`endif

endmodule
