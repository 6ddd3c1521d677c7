// Output-side spectrum timing, tags and bank swap.
// Each samp_frame is stamped with the cycle, SLICE_LATENCY later, at which its
// spectrum will leave the slices. Only a frame of full length leaves a record,
// because the slices drop the spectrum of a frame that a realignment ended
// short. The channel counter restarts when a stamp comes up and otherwise runs
// on, so the weight reads lead the data by a fixed two cycles, and a count with
// no record behind it stays empty up to the output flags. The same count
// predicts the slices' channel flags, and a slice that disagrees, or that
// reports saturation for a channel leaving valid, raises its FLAGS bit.
module dbe_spectrum_ctrl
  import dbe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // Frame records
  input  logic                 samp_frame,
  input  logic                 frame_ended,
  input  logic                 ended_invalid,
  input  logic [1:0]           ended_tag,
  input  logic                 invalidate,
  input  logic                 cut,
  input  logic [3:0]           invalid_ahead,
  output logic [3:0]           invalid_left,

  // Slice outputs, checked against the prediction
  input  logic [3:0]           chan_valid,
  input  logic [3:0]           chan_first,
  input  logic [3:0][8:0]      chan_index,
  input  logic [3:0]           chan_ovf,
  input  logic                 bist_active,
  output logic [3:0]           slice_saturated,
  output logic [3:0]           slice_misaligned,

  // Combiner timing
  output logic                 weight_read,
  output logic [7:0]           weight_pair,
  output logic                 read_bank,
  output logic                 operand_load,
  output logic                 operand_second,

  // Bank swap
  input  logic                 swap_req,
  output logic                 swap_pending,
  output logic                 active_bank,

  // Output flags
  output logic                 sb_valid,
  output logic [8:0]           sb_chan,
  output logic                 flag_frame_out,
  output logic [1:0]           flag_noise_out,

  // Spectrum boundary at the output registers
  output logic                 boundary,
  output logic                 boundary_valid,
  output logic [1:0]           boundary_tag,
  output logic                 out_channel,
  output logic [7:0]           out_pair,
  output logic                 out_second,
  output logic                 out_last
);

  // The counter is at 0 two cycles before channel 0 leaves the slices, and the
  // output registers take channel 0 at OUT_START.
  localparam int LEAD = 2;
  localparam int OUT_START = LEAD + 6;
  localparam int STAMP_BITS = $clog2(SLICE_LATENCY + 1);
  localparam logic [STAMP_BITS-1:0] STAMP_DELAY = STAMP_BITS'(SLICE_LATENCY - LEAD - 1);
  localparam logic [1:0] TAG_MIXED = 2'b10;

  logic [STAMP_BITS-1:0]  now;
  logic [STAMP_BITS-1:0]  current_stamp;
  logic                   record_present;
  logic [STAMP_BITS-1:0]  record_stamp;
  logic                   record_invalid;
  logic [1:0]             record_tag;
  logic                   pop;

  logic                   live;
  logic                   present;
  logic [9:0]             position;
  logic                   next_present;
  logic                   next_invalid;
  logic [1:0]             next_tag;
  logic                   out_live;
  logic [9:0]             out_position;
  logic                   out_invalid;
  logic                   swap_now;
  logic [4:0]             left_sum;

  // Stamps
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      now           <= '0;
      current_stamp <= '0;
    end else begin
      now <= now + 1'b1;
      if (samp_frame) begin
        current_stamp <= now + STAMP_DELAY;
      end
    end
  end

  // Frame record
  // A record is written 1,024 cycles after its frame began and taken
  // SLICE_LATENCY - LEAD - 1 cycles after that start, so it always leaves
  // before the next frame of full length can end and one register holds it.
  assign pop = record_present && (record_stamp == now);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_present <= 1'b0;
      record_stamp   <= '0;
      record_invalid <= 1'b0;
      record_tag     <= TAG_MIXED;
    end else if (frame_ended) begin
      record_present <= 1'b1;
      record_stamp   <= current_stamp;
      record_invalid <= ended_invalid || invalidate;
      record_tag     <= ended_tag;
    end else begin
      if (pop) begin
        record_present <= 1'b0;
      end
      record_invalid <= record_invalid || invalidate;
    end
  end

  // Channel counter
  // After a dropped frame the counter runs through an empty count until the
  // next record comes up, so the last channel before the gap still gets its
  // operand load at position 1.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      live     <= 1'b0;
      present  <= 1'b0;
      position <= '0;
    end else if (pop) begin
      live     <= 1'b1;
      present  <= 1'b1;
      position <= '0;
    end else if (live) begin
      position <= position + 10'd1;
      if (position == 10'(FRAME_LEN - 1)) begin
        present <= 1'b0;
      end
    end
  end

  // Record of the next spectrum to leave
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_present <= 1'b0;
      next_invalid <= 1'b1;
      next_tag     <= TAG_MIXED;
    end else if (pop) begin
      next_present <= 1'b1;
      next_invalid <= record_invalid || invalidate;
      next_tag     <= record_tag;
    end else begin
      if (boundary) begin
        next_present <= 1'b0;
      end
      next_invalid <= next_invalid || invalidate;
    end
  end

  // Combiner timing
  // The weights of a channel are read one cycle before it leaves the slices and
  // reach the operand registers with it a cycle after that.
  assign weight_read    = present && position[0];
  assign weight_pair    = position[9:2];
  assign operand_load   = position[0];
  assign operand_second = !position[1];

  // Bank swap
  // The read for channel 0 is the boundary at the combiners, and it already uses the new bank.
  assign swap_now  = present && (position == 10'd1) && swap_pending;
  assign read_bank = active_bank ^ swap_now;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active_bank  <= 1'b0;
      swap_pending <= 1'b0;
    end else if (swap_now) begin
      active_bank  <= !active_bank;
      swap_pending <= 1'b0;
    end else if (swap_req) begin
      swap_pending <= 1'b1;
    end
  end

  // Output position
  // The boundary is taken from the channel counter, not from out_position
  // passing zero, because a record that comes up early in an empty count
  // restarts the counter before the output position has left that count.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_live     <= 1'b0;
      out_position <= '0;
      boundary     <= 1'b0;
    end else begin
      boundary <= present && (position == 10'(OUT_START - 1));
      if (live && (position == 10'(OUT_START - 1))) begin
        out_live     <= 1'b1;
        out_position <= '0;
      end else if (out_live) begin
        out_position <= out_position + 10'd1;
      end
    end
  end

  assign boundary_valid = !next_invalid && !invalidate;
  assign boundary_tag   = next_tag;

  // Output flags
  // A cut drops the rest of the spectrum at the output registers. At a boundary
  // the new spectrum is already invalid, because every cut is also an
  // invalidating event. The last cycle of a count closes it, so an empty count
  // after it leaves nothing valid.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_invalid    <= 1'b1;
      sb_valid       <= 1'b0;
      sb_chan        <= '0;
      flag_frame_out <= 1'b0;
      flag_noise_out <= TAG_MIXED;
      out_channel    <= 1'b0;
      out_pair       <= '0;
      out_second     <= 1'b0;
      out_last       <= 1'b0;
    end else if (out_live) begin
      if (boundary) begin
        out_invalid    <= !boundary_valid;
        flag_noise_out <= boundary_tag;
      end else if (cut || (out_position == 10'(FRAME_LEN - 1))) begin
        out_invalid    <= 1'b1;
      end
      sb_valid       <= !out_position[0] && (boundary ? boundary_valid : !out_invalid && !cut);
      flag_frame_out <= boundary;
      if (!out_position[0]) begin
        sb_chan <= channel(out_position[9:1]);
      end
      out_channel <= !out_position[0];
      out_pair    <= out_position[9:2];
      out_second  <= out_position[1];
      out_last    <= (out_position[9:1] == 9'(FFT_LEN - 1));
    end
  end

  // Invalid spectra still to come
  // The frame control hands a frame that ended over one cycle before the
  // record takes it, so the record in flight counts as well.
  assign left_sum = {1'b0, invalid_ahead} + {4'd0, frame_ended && ended_invalid}
                  + {4'd0, record_present && record_invalid} + {4'd0, next_present && next_invalid};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      invalid_left <= 4'(INVALID_SPECTRA);
    end else begin
      invalid_left <= left_sum[4] ? 4'hF : left_sum[3:0];
    end
  end

  // Channel of the q-th place in pair order: 0, 256, 2, 510, ... 1, 511, ...
  function automatic logic [8:0] channel(input logic [8:0] place_in_spectrum);
    logic [7:0] pair;
    logic [7:0] low;

    pair = place_in_spectrum[8:1];
    low  = {pair[6:0], pair[7]};
    if (!place_in_spectrum[0]) begin
      return {1'b0, low};
    end else if (low == 8'd0) begin
      return 9'(FFT_LEN / 2);
    end else begin
      return 9'(FFT_LEN) - {1'b0, low};
    end
  endfunction

  // Prediction against the slices
  // Checking starts with the first predicted spectrum and stops after BIST
  // until the next reset. The slices send nothing in an empty count, and the
  // slots at positions 0 and 1 still belong to the count before. In the LEAD
  // cycles after a restart out of step, the slices still send the old count at
  // its own phase, so only chan_first is checked there.
  //
  // The slices also send nothing for a frame whose first FFT output word has
  // not left when a realignment reaches their FFT, FFT_LATENCY cycles after
  // that frame began. Here that is a record still waiting at the samp_frame of
  // a realignment with more than SILENT_MARGIN cycles to go. Its spectrum is
  // invalid, and the output flags still mark it.
  localparam int FFT_LATENCY = 1058;
  localparam logic [STAMP_BITS-1:0] SILENT_MARGIN = STAMP_BITS'(SLICE_LATENCY - LEAD - 1 - FFT_LATENCY);

  logic       check_live;
  logic       bist_seen;
  logic       jumped;
  logic       record_silent;
  logic       count_silent;
  logic       slice_present;
  logic       checking;
  logic       checking_stream;
  logic [8:0] expected_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_live    <= 1'b0;
      bist_seen     <= 1'b0;
      jumped        <= 1'b0;
      record_silent <= 1'b0;
      count_silent  <= 1'b0;
      slice_present <= 1'b0;
    end else begin
      check_live <= check_live || (live && (position == 10'(LEAD - 1)));
      bist_seen  <= bist_seen || bist_active;
      if (pop) begin
        jumped <= (position != 10'(FRAME_LEN - 1));
      end else if (position == 10'(LEAD - 1)) begin
        jumped <= 1'b0;
      end
      if (frame_ended) begin
        record_silent <= 1'b0;
      end else if (samp_frame && record_present && ((record_stamp - now) > SILENT_MARGIN)) begin
        record_silent <= 1'b1;
      end
      if (pop) begin
        count_silent <= record_silent;
      end
      if (live && (position == 10'(LEAD - 1))) begin
        slice_present <= present && !count_silent;
      end
    end
  end

  assign checking        = check_live && !bist_seen && !bist_active;
  assign checking_stream = checking && !jumped;
  assign expected_index  = channel(9'((position - 10'(LEAD)) >> 1));

  // The enables sit in the antecedents, which are sampled like the checked
  // values, since a disable condition is not.
  for (genvar slice = 0; slice < 4; slice++) begin : g_check
    assert property (@(posedge core_clk) disable iff (!rst_n)
      checking |-> (chan_first[slice] == (present && !count_silent && (position == 10'(LEAD)))));
    assert property (@(posedge core_clk) disable iff (!rst_n)
      checking_stream |-> (chan_valid[slice] == (slice_present && !position[0])));
    assert property (@(posedge core_clk) disable iff (!rst_n)
      (checking_stream && chan_valid[slice]) |-> (chan_index[slice] == expected_index));
    assert property (@(posedge core_clk) disable iff (!rst_n)
      (checking_stream && chan_ovf[slice]) |-> (chan_valid[slice] && (expected_index == 9'd257)));
  end

  // Slice outputs and prediction, registered once
  // The slice outputs get a plain flop stage with no reset, so that the hop
  // from the slice's output flops has nothing in front of the top's flops.
  logic [3:0]       chan_valid_q;
  logic [3:0]       chan_first_q;
  logic [3:0][8:0]  chan_index_q;
  logic [3:0]       chan_ovf_q;
  logic             check_first_q;
  logic             check_stream_q;
  logic             expect_first_q;
  logic             expect_valid_q;
  logic [8:0]       expect_index_q;
  logic             expect_last_q;

  always_ff @(posedge core_clk) begin
    chan_valid_q <= chan_valid;
    chan_first_q <= chan_first;
    chan_index_q <= chan_index;
    chan_ovf_q   <= chan_ovf;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_first_q  <= 1'b0;
      check_stream_q <= 1'b0;
    end else begin
      check_first_q  <= checking;
      check_stream_q <= checking_stream;
    end
  end

  always_ff @(posedge core_clk) begin
    expect_first_q <= present && !count_silent && (position == 10'(LEAD));
    expect_valid_q <= slice_present && !position[0];
    expect_index_q <= expected_index;
    expect_last_q  <= (expected_index == 9'd257);
  end

  // Alignment
  for (genvar slice = 0; slice < 4; slice++) begin : g_align
    assign slice_misaligned[slice] =
        (check_first_q && (chan_first_q[slice] != expect_first_q))
     || (check_stream_q && (chan_valid_q[slice] != expect_valid_q))
     || (check_stream_q && chan_valid_q[slice] && (chan_index_q[slice] != expect_index_q))
     || (check_stream_q && chan_ovf_q[slice] && !(chan_valid_q[slice] && expect_last_q));
  end

  // Slice saturation
  // chan_ovf comes with channel 257 at the slice ports, at position LEAD + 1022
  // of the count, and that channel is at the sideband registers with sb_valid
  // at OUT_START + 1023, so the flag is delayed by the difference.
  localparam int OVF_DELAY = OUT_START + 1 - LEAD;

  logic [OVF_DELAY:2][3:0] ovf_stage;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ovf_stage <= '0;
    end else begin
      ovf_stage <= {ovf_stage[OVF_DELAY-1:2], chan_ovf_q};
    end
  end

  assign slice_saturated = (sb_valid && out_last) ? ovf_stage[OVF_DELAY] : 4'd0;

  // Delay check
  // The predicted slot of channel 257 at the slice ports is carried along as
  // the flags are, and must meet channel 257 at the sideband registers. It has
  // no load outside the assertions.
  logic [OVF_DELAY:1] last_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_slot <= '0;
    end else begin
      last_slot <= {last_slot[OVF_DELAY-1:1], checking_stream && slice_present && !position[0] && (expected_index == 9'd257)};
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n)
    last_slot[OVF_DELAY] |-> (out_channel && out_last && (sb_chan == 9'd257)));

  for (genvar slice = 0; slice < 4; slice++) begin : g_ovf_check
    assert property (@(posedge core_clk) disable iff (!rst_n)
      last_slot[OVF_DELAY] |-> (ovf_stage[OVF_DELAY][slice] == $past(chan_ovf[slice], OVF_DELAY)));
  end

  // Records come at least a frame apart, so none is overwritten and every
  // boundary has its record.
  assert property (@(posedge core_clk) disable iff (!rst_n)
    frame_ended |-> !record_present);
  assert property (@(posedge core_clk) disable iff (!rst_n)
    boundary |-> next_present);

endmodule
