// Integration control for both accumulators.
// At each spectrum boundary it starts a requested integration with the settings
// held at that moment and decides whether the spectrum is accepted. The decision
// then travels with every channel to the read and write cycles of the sum macros.
// Done is raised once the last accepted spectrum's last channel is written.
module dbe_integration
  import dbe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // Spectrum at the output registers
  input  logic                 boundary,
  input  logic                 boundary_valid,
  input  logic [1:0]           boundary_tag,
  input  logic                 sb_valid,
  input  logic                 cut,
  input  logic [7:0]           out_pair,
  input  logic                 out_second,
  input  logic                 out_last,

  // Registers
  input  logic [4:0]           acc_shift,
  input  logic [15:0]          acc_count,
  input  logic [1:0]           noise_sel,
  input  logic                 acc_start,
  output logic                 acc_running,
  output logic                 acc_done,
  output logic [15:0]          acc_accepted,

  // Accumulator control
  output logic [4:0]           shift,
  output logic [1:0]           read_issue,
  output logic [7:0]           read_pair,
  output logic [1:0]           write_issue,
  output logic [7:0]           write_pair,
  output logic                 write_first
);

  localparam logic [1:0] TAG_OFF   = 2'b00;
  localparam logic [1:0] TAG_ON    = 2'b01;
  localparam logic [1:0] TAG_MIXED = 2'b10;

  // Stages from the output registers to the read and the write decisions
  localparam int READ_STAGE = 2;
  localparam int WRITE_STAGE = 5;
  // Stages from the boundary to the first channel's shift
  localparam int SHIFT_STAGE = 3;

  logic                   start_pending;
  logic                   enabled;
  logic [1:0]             select_q;
  logic [15:0]            target_q;
  logic [4:0]             shift_q;
  logic                   begin_now;
  logic                   enabled_now;
  logic [1:0]             select_now;
  logic [15:0]            target_now;
  logic [15:0]            accepted_now;
  logic                   match;
  logic                   accept;
  logic                   reached;
  logic                   accept_current;
  logic                   first_current;
  logic                   finish_current;
  logic                   restart;
  logic [SHIFT_STAGE-1:0] begin_delay;

  logic [WRITE_STAGE:1]   go;
  logic [WRITE_STAGE:1]   first;
  logic [WRITE_STAGE:1]   finish;
  logic [WRITE_STAGE:1]   second;
  logic [7:0]             pair [WRITE_STAGE:1];

  // Decision at the boundary
  // A START in the boundary's own cycle starts at that boundary.
  assign begin_now    = boundary && (start_pending || acc_start);
  assign enabled_now  = begin_now || enabled;
  assign select_now   = begin_now ? noise_sel : select_q;
  assign target_now   = begin_now ? acc_count : target_q;
  assign accepted_now = begin_now ? 16'd0 : acc_accepted;

  always_comb begin
    case (select_now)
      2'd1:    match = (boundary_tag == TAG_ON);
      2'd2:    match = (boundary_tag == TAG_OFF);
      default: match = (boundary_tag != TAG_MIXED);
    endcase
  end

  assign accept  = boundary && enabled_now && boundary_valid && match;
  assign reached = (accepted_now + 16'd1 >= target_now);

  // Restart after a cut
  // A cut restarts the integration only while channels of the accepted
  // spectrum are still to leave. In a boundary cycle the channels to come
  // belong to the next spectrum, and while out_last is 1 the last channel has
  // already left.
  assign restart = cut && accept_current && !boundary && !out_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_pending  <= 1'b0;
      enabled        <= 1'b0;
      select_q       <= '0;
      target_q       <= 16'd1;
      shift_q        <= '0;
      acc_running    <= 1'b0;
      acc_done       <= 1'b0;
      acc_accepted   <= '0;
      accept_current <= 1'b0;
      first_current  <= 1'b0;
      finish_current <= 1'b0;
    end else begin
      if (boundary) begin
        accept_current <= accept;
        first_current  <= (accepted_now == 16'd0);
        finish_current <= accept && reached;
        enabled        <= enabled_now && !(accept && reached);
      end else begin
        if (acc_start) begin
          finish_current <= 1'b0;
        end
        // The rest of a cut spectrum leaves invalid, so its accept and finish
        // flags can stay as they are.
        if (restart) begin
          enabled <= 1'b1;
        end
      end

      if (begin_now) begin
        start_pending <= 1'b0;
        select_q      <= noise_sel;
        target_q      <= acc_count;
        shift_q       <= acc_shift;
      end else if (acc_start) begin
        start_pending <= 1'b1;
      end

      // A START clears the status at once, and a done still on its way belongs
      // to the integration it replaces.
      if (acc_start) begin
        acc_running  <= 1'b1;
        acc_done     <= 1'b0;
        acc_accepted <= accept ? 16'd1 : 16'd0;
      end else begin
        if (accept) begin
          acc_accepted <= accepted_now + 16'd1;
        end else if (restart) begin
          acc_accepted <= 16'd0;
        end
        if (go[WRITE_STAGE] && finish[WRITE_STAGE]) begin
          acc_running <= 1'b0;
          acc_done    <= 1'b1;
        end
      end
    end
  end

  // Channel pipeline to the read and write decisions
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      go     <= '0;
      finish <= '0;
    end else begin
      go[1]     <= sb_valid && accept_current;
      finish[1] <= finish_current && out_last && !acc_start;
      for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
        go[stage]     <= go[stage-1];
        finish[stage] <= finish[stage-1] && !acc_start;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    first[1]  <= first_current;
    second[1] <= out_second;
    pair[1]   <= out_pair;
    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
      first[stage]  <= first[stage-1];
      second[stage] <= second[stage-1];
      pair[stage]   <= pair[stage-1];
    end
  end

  // The first spectrum of an integration writes without reading.
  assign read_issue[0]  = go[READ_STAGE] && !first[READ_STAGE] && !second[READ_STAGE];
  assign read_issue[1]  = go[READ_STAGE] && !first[READ_STAGE] && second[READ_STAGE];
  assign read_pair      = pair[READ_STAGE];
  assign write_issue[0] = go[WRITE_STAGE] && !second[WRITE_STAGE];
  assign write_issue[1] = go[WRITE_STAGE] && second[WRITE_STAGE];
  assign write_pair     = pair[WRITE_STAGE];
  assign write_first    = first[WRITE_STAGE];

  // Shift of the new integration, from its first channel on
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      begin_delay <= '0;
      shift       <= '0;
    end else begin
      begin_delay <= {begin_delay[SHIFT_STAGE-2:0], begin_now};
      if (begin_delay[SHIFT_STAGE-1]) begin
        shift <= shift_q;
      end
    end
  end

endmodule
