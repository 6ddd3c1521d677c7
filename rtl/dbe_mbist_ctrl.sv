// BIST start and status between the TAP (tck) and the engines (core_clk). A
// start from the TAP flips a toggle, which is synchronized into core_clk and
// becomes a one-cycle start for the top engine and the four slices. The done
// bits are synchronized into tck, and each engine's fail bits reach the TAP
// only while its synchronized done bit is set, when they no longer change.
module dbe_mbist_ctrl
  import dbe_pkg::*;
(
  // TAP side
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tap_start,
  output logic [ALL_MACROS+4:0] tap_status,

  // Core side: engines in the order top, slice 0 to slice 3
  input  logic                  core_clk,
  input  logic                  rst_n,
  output logic                  bist_start,
  output logic                  bist_running,
  input  logic [4:0]            bist_done,
  input  logic [ALL_MACROS-1:0] bist_fail
);

  logic       start_toggle;
  logic [1:0] tap_ready;
  logic       ready_sync;
  logic       toggle_sync;
  logic       toggle_delayed;
  logic       toggle_seen;
  logic [4:0] done_cleared;
  logic [4:0] done_sync;

  // Start toggle
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      start_toggle <= 1'b0;
    else if (tap_start)
      start_toggle <= ~start_toggle;
  end

  // A TAP reset clears the toggle, which looks like a start on the core side.
  // The ready bit falls with it and stays low for at least one tck period, and
  // the toggle passes one more register than the ready bit, so that edge is
  // always masked and a TAP reset never starts a run.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_ready <= 2'b00;
    else
      tap_ready <= {tap_ready[0], 1'b1};
  end

  dbe_sync #(
    .WIDTH(2)
  ) u_start_sync (
    .clk     (core_clk),
    .async_in({tap_ready[1], start_toggle}),
    .sync_out({ready_sync, toggle_sync})
  );

  // The toggle is followed through a core reset, so a start issued during
  // the reset is dropped rather than delivered when it ends.
  always_ff @(posedge core_clk) begin
    toggle_delayed <= toggle_sync;
    toggle_seen <= toggle_delayed;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      bist_start <= 1'b0;
    else
      bist_start <= ready_sync && (toggle_delayed != toggle_seen);
  end

  // Running level
  // The done bits of the previous run stay up for a few cycles after a start,
  // so an engine counts as finished only once its done bit has been low.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      done_cleared <= '0;
    end else if (bist_start) begin
      bist_running <= 1'b1;
      done_cleared <= '0;
    end else begin
      done_cleared <= done_cleared | ~bist_done;
      if (&(done_cleared & bist_done))
        bist_running <= 1'b0;
    end
  end

  // Status to the TAP
  dbe_sync #(
    .WIDTH(5)
  ) u_done_sync (
    .clk     (tck),
    .async_in(bist_done),
    .sync_out(done_sync)
  );

  assign tap_status[4:0] = done_sync;
  assign tap_status[TOP_MACROS+4:5] = bist_fail[TOP_MACROS-1:0] & {TOP_MACROS{done_sync[0]}};

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_status
    localparam int FIRST = TOP_MACROS + slice * SLICE_MACROS;

    assign tap_status[FIRST+5 +: SLICE_MACROS] = bist_fail[FIRST +: SLICE_MACROS] & {SLICE_MACROS{done_sync[slice+1]}};
  end

endmodule
