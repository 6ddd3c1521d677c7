// 512-point FFT of the slice: radix-2^2 single-path delay feedback,
// decimation in frequency, one complex word every two cycles. Stages 1 and 2
// keep their delays in single-port memories, stages 3 to 9 in flip-flops on a
// half-rate gated clock, and a twiddle multiplier follows stages 2, 4, 6 and
// 8. Every frame start reloads the position counters. A start that disagrees
// with them is a realignment, after which the outputs stay off until that
// frame's first word leaves, 1,058 cycles after it entered. A frame start that
// the packing lost (in_lost, a frame of one sample) is a realignment too.
module dbe_fft
  import dbe_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_lost,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [8:0]  fft_shift,
  input  logic        test_enable,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        out_sat,
  input  logic        bist_sel,
  input  logic        bist_s1_ce,
  input  logic        bist_s1_we,
  input  logic [7:0]  bist_s1_addr,
  input  logic [31:0] bist_s1_wdata,
  output logic [31:0] bist_s1_rdata,
  input  logic        bist_s2_ce,
  input  logic        bist_s2_we,
  input  logic [6:0]  bist_s2_addr,
  input  logic [35:0] bist_s2_wdata,
  output logic [35:0] bist_s2_rdata
);

  // Slots of two cycles from a word's butterfly in stage 1 to its butterfly in
  // a later stage. Each stage adds its delay and one, each twiddle two more, and
  // stage 10 stands for the output rounding.
  function automatic int arrival(input int stage);
    int slots;
    slots = 0;
    for (int earlier = 1; earlier < stage; earlier++)
      slots += (1 << (9 - earlier)) + 1 + (earlier % 2 == 0 ? 2 : 0);
    return slots;
  endfunction

  // Position counter of the twiddle after a stage, two slots ahead of its input
  function automatic int twiddle_entry(input int stage);
    return (4 - arrival(stage + 1)) & ((1 << (11 - stage)) - 1);
  endfunction

  logic               frame_start;
  logic               restart;
  logic               phase;
  logic               half_clk;
  logic               started;
  logic               aligned;
  logic               realign;
  logic               primed;
  logic               streaming;
  logic               output_zero;
  logic               first_word;
  logic               word_out;
  logic               word_valid;
  logic signed [15:0] in_re_q;
  logic signed [15:0] in_im_q;
  logic signed [15:0] stage1_re;
  logic signed [15:0] stage1_im;
  logic signed [17:0] stage_re [2:9];
  logic signed [17:0] stage_im [2:9];
  logic signed [17:0] twiddled_re [1:4];
  logic signed [17:0] twiddled_im [1:4];
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;
  logic               clip_re;
  logic               clip_im;

  assign frame_start = in_valid && in_first;

  // Word phase, low while the butterflies add
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= frame_start ? 1'b0 : !phase;
  end

  dbe_clock_gate u_half_clock (
    .clk        (core_clk),
    .enable     (phase),
    .test_enable(test_enable),
    .gated_clk  (half_clk)
  );

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      in_re_q <= in_re;
      in_im_q <= in_im;
    end
  end

  // Position counters, one per stage and one for the output. A new frame
  // reaches stages 2 to 9 hundreds of slots after it starts, so their counters
  // restart a cycle late, from a registered copy of the frame start. The
  // output counter must not: in that cycle it could prime the output early.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      restart <= 1'b0;
    else
      restart <= frame_start;
  end

  for (genvar stage = 1; stage <= 10; stage++) begin : g_position
    logic [8:0] position;
    logic       load;

    if (stage == 1 || stage == 10) begin : g_direct
      assign load = frame_start;
    end else begin : g_delayed
      assign load = restart;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n)
        position <= '0;
      else if (load)
        position <= 9'(-arrival(stage));
      else if (phase)
        position <= position + 9'd1;
    end
  end

  // Scaling schedule, taken from the stage before as the frame's first word
  // arrives. A frame start never moves a later stage's counter to zero, so the
  // load there needs no look at the input.
  for (genvar stage = 1; stage <= 9; stage++) begin : g_schedule
    logic [9-stage:0] bits;

    if (stage == 1) begin : g_sample
      always_ff @(posedge core_clk)
        if (frame_start)
          bits <= fft_shift;
    end else begin : g_follow
      always_ff @(posedge core_clk)
        if (phase && g_position[stage].position == '1)
          bits <= g_schedule[stage-1].bits[10-stage:1];
    end
  end

  // Realignment and output enable
  assign aligned = started && phase && g_position[1].position == 9'd511;
  assign realign = (frame_start && !aligned) || in_lost;

  // After a realignment the output counter passes zero once with the last
  // frame's remains (arrival(10) is between one and two frames) before the
  // new frame's first word arrives.
  assign output_zero = g_position[10].position == '0;
  assign word_out    = !phase && !realign;
  assign first_word  = word_out && primed && output_zero;
  assign word_valid  = first_word || (word_out && streaming);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      started   <= 1'b0;
      primed    <= 1'b0;
      streaming <= 1'b0;
    end else begin
      if (frame_start)
        started <= 1'b1;
      if (realign) begin
        primed    <= 1'b0;
        streaming <= 1'b0;
      end else if (word_out && started && output_zero) begin
        primed <= 1'b1;
        if (primed)
          streaming <= 1'b1;
      end
    end
  end

  // Stages 1 and 2, delays in memory
  dbe_fft_sram_stage #(
    .DEPTH     (256),
    .IN_WIDTH  (16),
    .WIDTH     (16),
    .BASE_SHIFT(1)
  ) u_stage1 (
    .core_clk  (core_clk),
    .half_clk  (half_clk),
    .rst_n     (rst_n),
    .phase     (phase),
    .mem_enable(started),
    .combine   (g_position[1].position[8]),
    .rotate    (1'b0),
    .shift     (g_schedule[1].bits[0]),
    .in_re     (in_re_q),
    .in_im     (in_im_q),
    .out_re    (stage1_re),
    .out_im    (stage1_im),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_s1_ce),
    .bist_we   (bist_s1_we),
    .bist_addr (bist_s1_addr),
    .bist_wdata(bist_s1_wdata),
    .bist_rdata(bist_s1_rdata)
  );

  dbe_fft_sram_stage #(
    .DEPTH     (128),
    .IN_WIDTH  (16),
    .WIDTH     (18),
    .BASE_SHIFT(0)
  ) u_stage2 (
    .core_clk  (core_clk),
    .half_clk  (half_clk),
    .rst_n     (rst_n),
    .phase     (phase),
    .mem_enable(started),
    .combine   (g_position[2].position[7]),
    .rotate    (g_position[2].position[7] && g_position[2].position[8]),
    .shift     (g_schedule[2].bits[0]),
    .in_re     (stage1_re),
    .in_im     (stage1_im),
    .out_re    (stage_re[2]),
    .out_im    (stage_im[2]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_s2_ce),
    .bist_we   (bist_s2_we),
    .bist_addr (bist_s2_addr),
    .bist_wdata(bist_s2_wdata),
    .bist_rdata(bist_s2_rdata)
  );

  // Twiddles after stages 2, 4, 6 and 8
  for (genvar stage = 2; stage <= 8; stage += 2) begin : g_twiddle
    dbe_fft_twiddle #(
      .SPAN_BITS(9 - stage),
      .ENTRY    (twiddle_entry(stage))
    ) u_twiddle (
      .core_clk   (core_clk),
      .half_clk   (half_clk),
      .rst_n      (rst_n),
      .phase      (phase),
      .restart    (restart),
      .in_re      (stage_re[stage]),
      .in_im      (stage_im[stage]),
      .out_re     (twiddled_re[stage/2]),
      .out_im     (twiddled_im[stage/2])
    );
  end

  // Stages 3 to 9, delays in flip-flops
  for (genvar stage = 3; stage <= 9; stage++) begin : g_stage
    localparam int SPAN = 9 - stage;

    logic               rotate;
    logic signed [17:0] feed_re;
    logic signed [17:0] feed_im;

    if (stage % 2 == 0) begin : g_bf2ii
      assign rotate = g_position[stage].position[SPAN] && g_position[stage].position[SPAN+1];
      assign feed_re = stage_re[stage-1];
      assign feed_im = stage_im[stage-1];
    end else begin : g_bf2i
      assign rotate = 1'b0;
      assign feed_re = twiddled_re[stage/2];
      assign feed_im = twiddled_im[stage/2];
    end

    dbe_fft_flop_stage #(
      .DEPTH(1 << SPAN)
    ) u_stage (
      .half_clk(half_clk),
      .combine (g_position[stage].position[SPAN]),
      .rotate  (rotate),
      .shift   (g_schedule[stage].bits[0]),
      .in_re   (feed_re),
      .in_im   (feed_im),
      .out_re  (stage_re[stage]),
      .out_im  (stage_im[stage])
    );
  end

  // Output rounding by 4
  assign scaled_re = 17'((19'(stage_re[9]) + 19'sd2) >>> 2);
  assign scaled_im = 17'((19'(stage_im[9]) + 19'sd2) >>> 2);
  assign clip_re   = scaled_re > 17'sd32767;
  assign clip_im   = scaled_im > 17'sd32767;

  always_ff @(posedge core_clk) begin
    out_re <= clip_re ? 16'h7fff : scaled_re[15:0];
    out_im <= clip_im ? 16'h7fff : scaled_im[15:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_sat   <= 1'b0;
    end else begin
      out_valid <= word_valid;
      out_first <= first_word;
      out_sat   <= word_valid && (clip_re || clip_im);
    end
  end

endmodule
