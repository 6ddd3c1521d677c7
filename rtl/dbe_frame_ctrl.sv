// Input side of the datapath: port registers, frame counter and per-frame tags.
// Every sample gets a position from the 1,024-cycle counter, which a frame pulse
// that disagrees with it realigns. Each frame of full length is tagged at its end
// with its noise state over the last TAPS frames and with whether an
// invalidating event hit it, and the record goes to the spectrum control in step
// with samp_frame.
module dbe_frame_ctrl
  import dbe_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic [3:0][7:0]   adc_data,
  input  logic              flag_frame_in,
  input  logic              flag_noise_in,

  output logic [3:0][7:0]   samp_data,
  output logic              samp_frame,
  input  logic [8:0]        fft_shift,
  output logic [8:0]        slice_fft_shift,

  // Invalidating events
  input  logic              fft_shift_written,
  input  logic              window_commit,
  input  logic              bist_active,
  output logic              invalidate,
  output logic              cut,

  // Position of the sample in the input register
  output logic [9:0]        position,

  // Record of the frame that ended, valid with samp_frame
  output logic              frame_ended,
  output logic              ended_invalid,
  output logic [1:0]        ended_tag,

  output logic [7:0]        realign_count,
  output logic [3:0]        invalid_ahead
);

  localparam logic [1:0] TAG_OFF   = 2'b00;
  localparam logic [1:0] TAG_ON    = 2'b01;
  localparam logic [1:0] TAG_MIXED = 2'b10;

  logic [3:0][7:0]    adc_q;
  logic               frame_q;
  logic               noise_q;
  logic [9:0]         last_position;
  logic               frame_start;
  logic               realign;
  logic               live;
  logic               all_on;
  logic               all_off;
  logic [TAPS-2:0]    history_on;
  logic [TAPS-2:0]    history_off;
  logic               spectrum_on;
  logic               spectrum_off;
  logic               current_invalid;
  logic [3:0]         pending;
  logic               bist_q;

  // Port registers
  always_ff @(posedge core_clk) begin
    adc_q <= adc_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_q <= 1'b0;
      noise_q <= 1'b0;
    end else begin
      frame_q <= flag_frame_in;
      noise_q <= flag_noise_in;
    end
  end

  // Frame counter
  // The counter resets two short of a frame so that the first sample taken
  // after reset is position 0.
  assign position    = frame_q ? 10'd0 : last_position + 10'd1;
  assign frame_start = (position == 10'd0);
  assign realign     = frame_q && (last_position != 10'(FRAME_LEN - 1));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_position <= 10'(FRAME_LEN - 2);
      realign_count <= 8'd0;
    end else begin
      last_position <= position;
      realign_count <= realign_count + {7'd0, realign};
    end
  end

  // Sample register, in step with the coefficient register
  always_ff @(posedge core_clk) begin
    samp_data <= adc_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      samp_frame      <= 1'b0;
      slice_fft_shift <= 9'h1FF;
    end else begin
      samp_frame      <= frame_start;
      slice_fft_shift <= fft_shift;
    end
  end

  // Invalidating events and cuts
  // Every cycle of a BIST run counts as an event, not only its end, because
  // the window and weight macros answer the engine while it runs. A
  // realignment or a BIST cycle also cuts the spectrum that is leaving, since
  // the slices drop the frame in their FFT.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_q     <= 1'b0;
      invalidate <= 1'b0;
      cut        <= 1'b0;
    end else begin
      bist_q     <= bist_active;
      invalidate <= realign || fft_shift_written || window_commit || bist_active || bist_q;
      cut        <= realign || bist_active;
    end
  end

  // Noise state of the frame in progress
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      all_on  <= 1'b0;
      all_off <= 1'b0;
    end else if (frame_start) begin
      all_on  <= noise_q;
      all_off <= !noise_q;
    end else begin
      all_on  <= all_on && noise_q;
      all_off <= all_off && !noise_q;
    end
  end

  // Noise states of earlier frames
  // Frames from before a reset are unknown, so they count as mixed.
  assign spectrum_on  = all_on && (&history_on);
  assign spectrum_off = all_off && (&history_off);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      history_on  <= '0;
      history_off <= '0;
    end else if (frame_start && live) begin
      history_on  <= {history_on[TAPS-3:0], all_on};
      history_off <= {history_off[TAPS-3:0], all_off};
    end
  end

  // Invalid frames
  // An event marks the frame in progress and the next TAPS + 1 frames. After
  // reset the first frame counts as the one in progress, hence TAPS + 2.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_invalid <= 1'b1;
      pending         <= 4'(INVALID_SPECTRA);
    end else begin
      if (frame_start) begin
        current_invalid <= invalidate || (pending != 4'd0);
      end else begin
        current_invalid <= current_invalid || invalidate;
      end

      if (invalidate) begin
        pending <= 4'(TAPS + 1);
      end else if (frame_start && (pending != 4'd0)) begin
        pending <= pending - 4'd1;
      end
    end
  end

  assign invalid_ahead = pending + {3'd0, live && current_invalid};

  // Record of the frame that ended
  // A frame that a realignment ended short leaves no record, because the
  // slices send no spectrum for it. It still enters the noise history above.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      live          <= 1'b0;
      frame_ended   <= 1'b0;
      ended_invalid <= 1'b1;
      ended_tag     <= TAG_MIXED;
    end else begin
      live        <= live || frame_start;
      frame_ended <= frame_start && live && !realign;
      if (frame_start) begin
        ended_invalid <= current_invalid || invalidate;
        if (spectrum_on) begin
          ended_tag <= TAG_ON;
        end else if (spectrum_off) begin
          ended_tag <= TAG_OFF;
        end else begin
          ended_tag <= TAG_MIXED;
        end
      end
    end
  end

endmodule
