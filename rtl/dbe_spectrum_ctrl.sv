// Output-side spectrum timing, tags and bank swap.
// Each samp_frame is stamped with the cycle, SLICE_LATENCY later, at which its
// spectrum will leave the slices, and its record waits in a short queue. When
// the stamp comes up the channel counter restarts, so the weight reads lead the
// data by a fixed two cycles and the counter follows every realignment. The
// record then tags the spectrum at the output registers.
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
  localparam int DEPTH = 4;
  localparam logic [STAMP_BITS-1:0] STAMP_DELAY = STAMP_BITS'(SLICE_LATENCY - LEAD - 1);
  localparam logic [1:0] TAG_MIXED = 2'b10;

  logic [STAMP_BITS-1:0]  now;
  logic [STAMP_BITS-1:0]  current_stamp;
  logic [STAMP_BITS-1:0]  stamp [DEPTH];
  logic [DEPTH-1:0]       entry_invalid;
  logic [1:0]             entry_tag [DEPTH];
  logic [2:0]             count;
  logic                   pop;
  logic                   full;
  logic [2:0]             place;

  logic                   live;
  logic [9:0]             position;
  logic                   next_present;
  logic                   next_invalid;
  logic [1:0]             next_tag;
  logic                   out_live;
  logic [9:0]             out_position;
  logic                   out_invalid;
  logic                   swap_now;
  logic [2:0]             queued_invalid;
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

  // Record queue
  // A record enters when its frame ends and leaves when its stamp comes up.
  // Should more frames start within SLICE_LATENCY than the queue holds, which
  // only repeated realignments can cause, the newest record is overwritten and
  // the counter resynchronizes on the records that remain.
  assign pop  = (count != 3'd0) && (stamp[0] == now);
  assign full = (count == 3'(DEPTH));

  always_comb begin
    if (pop) begin
      place = count - 3'd1;
    end else if (full) begin
      place = 3'(DEPTH - 1);
    end else begin
      place = count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count         <= '0;
      entry_invalid <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        stamp[entry]     <= '0;
        entry_tag[entry] <= TAG_MIXED;
      end
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (frame_ended && (place == 3'(entry))) begin
          stamp[entry]         <= current_stamp;
          entry_invalid[entry] <= ended_invalid || invalidate;
          entry_tag[entry]     <= ended_tag;
        end else if (pop && (entry < DEPTH - 1)) begin
          stamp[entry]         <= stamp[entry+1];
          entry_invalid[entry] <= entry_invalid[entry+1] || invalidate;
          entry_tag[entry]     <= entry_tag[entry+1];
        end else begin
          entry_invalid[entry] <= entry_invalid[entry] || invalidate;
        end
      end

      if (frame_ended && !pop && !full) begin
        count <= count + 3'd1;
      end else if (pop && !frame_ended) begin
        count <= count - 3'd1;
      end
    end
  end

  // Channel counter
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      live     <= 1'b0;
      position <= '0;
    end else if (pop) begin
      live     <= 1'b1;
      position <= '0;
    end else if (live) begin
      position <= position + 10'd1;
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
      next_invalid <= entry_invalid[0] || invalidate;
      next_tag     <= entry_tag[0];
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
  assign weight_read    = live && position[0];
  assign weight_pair    = position[9:2];
  assign operand_load   = position[0];
  assign operand_second = !position[1];

  // Bank swap
  // The read for channel 0 is the boundary at the combiners, and it already uses the new bank.
  assign swap_now  = live && (position == 10'd1) && swap_pending;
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
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_live     <= 1'b0;
      out_position <= '0;
    end else if (live && (position == 10'(OUT_START - 1))) begin
      out_live     <= 1'b1;
      out_position <= '0;
    end else if (out_live) begin
      out_position <= out_position + 10'd1;
    end
  end

  assign boundary       = out_live && (out_position == 10'd0);
  assign boundary_valid = next_present && !next_invalid && !invalidate;
  assign boundary_tag   = next_present ? next_tag : TAG_MIXED;

  // Output flags
  // A cut drops the rest of the spectrum at the output registers. At a boundary
  // the new spectrum is already invalid, because every cut is also an
  // invalidating event.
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
      end else if (cut) begin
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
  always_comb begin
    queued_invalid = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (3'(entry) < count) begin
        queued_invalid = queued_invalid + {2'd0, entry_invalid[entry]};
      end
    end
  end

  assign left_sum = {1'b0, invalid_ahead} + {2'd0, queued_invalid} + {4'd0, next_present && next_invalid};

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
  // Checking starts with the first predicted spectrum and pauses after a queue
  // overflow until the queue has drained, and after BIST until the next reset.
  // In the LEAD cycles after a realignment the slices still send the cut
  // spectrum at its old phase, so only chan_first is checked there.
  logic       check_live;
  logic       lost;
  logic       bist_seen;
  logic       jumped;
  logic       checking;
  logic       checking_stream;
  logic [8:0] expected_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_live <= 1'b0;
      lost       <= 1'b0;
      bist_seen  <= 1'b0;
      jumped     <= 1'b0;
    end else begin
      check_live <= check_live || (live && (position == 10'(LEAD - 1)));
      if (frame_ended && full && !pop) begin
        lost <= 1'b1;
      end else if (count == 3'd0) begin
        lost <= 1'b0;
      end
      bist_seen <= bist_seen || bist_active;
      if (pop) begin
        jumped <= (position != 10'(FRAME_LEN - 1));
      end else if (position == 10'(LEAD - 1)) begin
        jumped <= 1'b0;
      end
    end
  end

  assign checking        = check_live && !lost && !bist_seen && !bist_active;
  assign checking_stream = checking && !jumped;
  assign expected_index  = channel(9'((position - 10'(LEAD)) >> 1));

  // The enables sit in the antecedents, which are sampled like the checked
  // values, since a disable condition is not.
  for (genvar slice = 0; slice < 4; slice++) begin : g_check
    assert property (@(posedge core_clk) disable iff (!rst_n)
      checking |-> (chan_first[slice] == (position == 10'(LEAD))));
    assert property (@(posedge core_clk) disable iff (!rst_n)
      checking_stream |-> (chan_valid[slice] == !position[0]));
    assert property (@(posedge core_clk) disable iff (!rst_n)
      (checking_stream && chan_valid[slice]) |-> (chan_index[slice] == expected_index));
    assert property (@(posedge core_clk) disable iff (!rst_n)
      (checking_stream && chan_ovf[slice]) |-> (chan_valid[slice] && (expected_index == 9'd257)));
  end

endmodule
