// Sample streams, flags and core reset, and the checker of everything on sb_* and the flags out
`timescale 1ns/1ps
module dbe_top_tb_stream
  import dbe_top_tb_pkg::*;
(
  input  logic        core_clk,
  input  longint      cycle,
  output logic        core_rst_n,
  output logic [7:0]  adc0_data,
  output logic [7:0]  adc1_data,
  output logic [7:0]  adc2_data,
  output logic [7:0]  adc3_data,
  output logic        flag_frame_in,
  output logic        flag_noise_in,
  input  logic [31:0] sb_a_usb,
  input  logic [31:0] sb_a_lsb,
  input  logic [31:0] sb_b_usb,
  input  logic [31:0] sb_b_lsb,
  input  logic        sb_valid,
  input  logic [8:0]  sb_chan,
  input  logic        flag_frame_out,
  input  logic [1:0]  flag_noise_out
);

  localparam int STIMULUS_SETS = 7;
  localparam int MAX_FRAMES = 8;
  localparam int TABLES = 16;
  localparam int TABLE_WORDS = MAX_FRAMES * CHANNELS;

  // Cycles from the reset port's release to the core logic's, and from a register or memory
  // write's answer window to its action in the datapath
  localparam int RELEASE_SPAN = 6;
  localparam int EVENT_SLACK = 4;

  // A realigning pulse in cycle p acts on channels reaching sb_* from cycle p + 3
  localparam int REALIGN_DELAY = 3;

  typedef struct {
    longint start;
    longint start_late;
    longint length;
    int     number;
    int     set;
    int     ones;
    int     zeros;
    bit     ragged;
    bit     dropped;
  } frame_t;

  typedef struct {
    longint low;
    longint high;
    int     slack;
    int     first_frame;
    int     last_frame;
    bit     certain;
  } event_t;

  typedef struct {
    int    table_id;
    int    kind;
    string name;
  } setting_t;

  typedef struct {
    int     frame;
    longint start;
    int     table_id;
  } valid_t;

  // Stimulus and expected sidebands
  logic [31:0]  stimulus [STIMULUS_SETS * MAX_FRAMES * FRAME];
  int           set_frames [STIMULUS_SETS] = '{default: 1};
  logic [127:0] expected [TABLES * TABLE_WORDS];
  int           table_set [TABLES] = '{default: -1};
  string        table_name [TABLES];

  // Input side
  frame_t   frames[$];
  event_t   events[$];
  int       live_event = 0;
  longint   cut_low[$];
  longint   cut_high[$];
  bit       cut_required[$];
  longint   quiet_low = -1;
  longint   quiet_high = -1;
  int       position = FRAME - 1;
  int       frame_number = -1;
  int       current_set = 0;
  int       skip_pulses = 0;
  int       pulse_at = -1;
  int       pulse_train = 0;
  bit       in_reset = 1;
  int       reset_cycles = 24;
  longint   reset_assert = 0;
  int       first_after_reset = 0;
  bit       counter_known = 1;
  int       realignments = 0;
  int       possible_realignments = 0;

  // Noise pattern: on for the first noise_on frames of each period, frame noise_mixed toggling
  int noise_period = 0;
  int noise_on = 0;
  int noise_mixed = -1;
  bit noise_level = 0;

  // Output side
  setting_t settings[$];
  int       setting_floor = 0;
  int       next_out = 0;
  bit       in_spectrum = 0;
  longint   spectrum_start;
  int       spectrum_frame;
  bit       spectrum_valid;
  bit       spectrum_valid_now;
  int       spectrum_cut_slot;
  bit       spectrum_cut;
  int       spectrum_count;
  logic [1:0] spectrum_tag;
  logic [127:0] spectrum_data [CHANNELS];
  bit       pair_checked [PAIRS] = '{default: 1'b1};

  // Results
  int     valid_spectra = 0;
  int     invalid_spectra = 0;
  int     compared_spectra = 0;
  int     unchecked_spectra = 0;
  longint first_valid_out = -1;
  longint last_valid_out = -1;
  int     spectra_out = 0;
  valid_t valid_log[$];
  int     matched_table;
  longint last_channel_valid[$];

  initial begin
    core_rst_n = 0;
    adc0_data = 0;
    adc1_data = 0;
    adc2_data = 0;
    adc3_data = 0;
    flag_frame_in = 0;
    flag_noise_in = 0;
    settings.push_back('{table_id: -1, kind: TAKES_ANYTIME, name: "reset"});
  end

  // Files
  task automatic load_stimulus(int set, string file, int count);
    $readmemh(file, stimulus, set * MAX_FRAMES * FRAME, (set * MAX_FRAMES + count) * FRAME - 1);
    set_frames[set] = count;
  endtask

  task automatic load_table(int table_id, int set, string file, string name);
    $readmemh(file, expected, table_id * TABLE_WORDS, table_id * TABLE_WORDS + set_frames[set] * CHANNELS - 1);
    table_set[table_id] = set;
    table_name[table_id] = name;
  endtask

  // A new setting; the bench registers it before its write is sent
  function automatic void add_setting(int table_id, int kind, string name);
    settings.push_back('{table_id: table_id, kind: kind, name: name});
  endfunction

  function automatic void add_event(longint low, longint high, bit certain);
    events.push_back('{low: low, high: high, slack: EVENT_SLACK, first_frame: -1, last_frame: -1, certain: certain});
  endfunction

  // An uncertain event whose end is not known yet (a BIST run)
  function automatic int open_event(longint low);
    events.push_back('{low: low, high: -1, slack: EVENT_SLACK, first_frame: -1, last_frame: -1, certain: 0});
    return events.size() - 1;
  endfunction

  function automatic void close_event(int index, longint high);
    events[index].high = high;
  endfunction

  // A realignment or a BIST run cuts the spectrum leaving: sb_valid falls within it, from
  // the first channel at or after the cut when the cut is required
  function automatic void add_cut(longint low, longint high, bit required);
    cut_low.push_back(low);
    cut_high.push_back(high);
    cut_required.push_back(required);
  endfunction

  function automatic bit cut_allowed(longint when);
    foreach (cut_low[i])
      if (when >= cut_low[i] && when <= cut_high[i] + 1)
        return 1;
    return 0;
  endfunction

  function automatic bit cut_due(longint when);
    foreach (cut_low[i])
      if (cut_required[i] && when >= cut_high[i] && cut_high[i] > spectrum_start)
        return 1;
    return 0;
  endfunction

  // No channel may leave valid while BIST runs
  function automatic void set_quiet(longint low, longint high);
    quiet_low = low;
    quiet_high = high;
  endfunction

  function automatic int frame_at(longint when);
    for (int f = frames.size() - 1; f >= 0; f--)
      if (frames[f].start <= when)
        return f;
    return -1;
  endfunction

  // Validity bounds of the spectrum of frame f, asked for in frame order
  function automatic void resolve_events(int f);
    for (int e = live_event; e < events.size(); e++) begin
      if (events[e].first_frame < 0)
        events[e].first_frame = frame_at(events[e].low);
      if (events[e].last_frame < 0 && events[e].high >= 0 && events[e].high < cycle)
        events[e].last_frame = frame_at(events[e].high);
    end
    while (live_event < events.size() && events[live_event].last_frame >= 0 && events[live_event].high >= 0
           && events[live_event].last_frame + INVALID_AFTER < f)
      live_event++;
  endfunction

  function automatic bit must_invalid(int f);
    longint leaves;
    resolve_events(f);
    leaves = frames[f].start + TOP_LATENCY;
    for (int e = live_event; e < events.size(); e++)
      if (events[e].certain && leaves > events[e].high + events[e].slack && f <= events[e].first_frame + INVALID_AFTER)
        return 1;
    return 0;
  endfunction

  function automatic bit may_invalid(int f);
    longint leaves;
    resolve_events(f);
    leaves = frames[f].start_late + TOP_LATENCY;
    for (int e = live_event; e < events.size(); e++)
      if (leaves > events[e].low - events[e].slack && (events[e].last_frame < 0 || f <= events[e].last_frame + INVALID_AFTER))
        return 1;
    return 0;
  endfunction

  // Noise tag of frame f and of its spectrum; 2'b11 where the bench cannot tell
  function automatic logic [1:0] frame_tag(int f);
    if (frames[f].zeros == 0)
      return TAG_ON;
    if (frames[f].ones == 0)
      return TAG_OFF;
    return frames[f].ragged ? 2'b11 : TAG_MIXED;
  endfunction

  function automatic logic [1:0] spectrum_tag_of(int f);
    logic [1:0] tag;
    if (f - TAPS + 1 < first_after_reset)
      return TAG_MIXED;
    tag = frame_tag(f);
    for (int g = f - TAPS + 1; g < f; g++) begin
      logic [1:0] other;
      other = frame_tag(g);
      if (other == 2'b11 || tag == 2'b11)
        return 2'b11;
      if (other != tag)
        tag = TAG_MIXED;
    end
    return tag;
  endfunction

  // A window the model covers: whole frames of one stimulus set, in order, all after the last reset
  function automatic bit window_clean(int f);
    if (f - TAPS + 1 < first_after_reset)
      return 0;
    for (int g = f - TAPS + 1; g <= f; g++) begin
      if (frames[g].ragged || frames[g].length != FRAME || frames[g].set != frames[f].set)
        return 0;
      if (g < f && frames[g + 1].number != frames[g].number + 1)
        return 0;
    end
    return 1;
  endfunction

  function automatic logic [127:0] expected_word(int table_id, int f, int channel);
    int index;
    index = frames[f].number % set_frames[table_set[table_id]];
    return expected[table_id * TABLE_WORDS + index * CHANNELS + channel];
  endfunction

  function automatic int mismatches(int table_id, int f, int first_slot, int last_slot);
    int count;
    count = 0;
    for (int slot = first_slot; slot <= last_slot && slot < spectrum_cut_slot; slot++)
      if (pair_checked[slot / 2] && spectrum_data[slot] !== expected_word(table_id, f, slot_channel(slot)))
        count++;
    return count;
  endfunction

  function automatic void report_mismatch(int table_id, int f);
    int shown;
    shown = 0;
    fail($sformatf("sidebands of frame %0d (channel 0 at cycle %0d) differ from the model (%s) in %0d of 512 channels",
                   f, spectrum_start, table_name[table_id], mismatches(table_id, f, 0, CHANNELS - 1)));
    for (int slot = 0; slot < spectrum_cut_slot && shown < 4; slot++) begin
      logic [127:0] want;
      want = expected_word(table_id, f, slot_channel(slot));
      if (pair_checked[slot / 2] && spectrum_data[slot] !== want) begin
        $display("    cycle %0d channel %0d a_usb %h/%h a_lsb %h/%h b_usb %h/%h b_lsb %h/%h (actual/model)",
                 spectrum_start + 2 * slot, slot_channel(slot),
                 spectrum_data[slot][127:96], want[127:96], spectrum_data[slot][95:64], want[95:64],
                 spectrum_data[slot][63:32], want[63:32], spectrum_data[slot][31:0], want[31:0]);
        shown++;
      end
    end
  endfunction

  // Compare a whole valid spectrum with each setting it may have been made with
  function automatic void check_data(int f);
    int best;
    int best_count;
    bit unknown;

    if (!window_clean(f)) begin
      unchecked_spectra++;
      return;
    end
    best = -1;
    best_count = CHANNELS + 1;
    unknown = 0;
    for (int s = setting_floor; s < settings.size(); s++) begin
      int t;
      int count;
      t = settings[s].table_id;
      if (t < 0 || table_set[t] != frames[f].set) begin
        unknown = 1;
        continue;
      end
      count = mismatches(t, f, 0, CHANNELS - 1);
      if (count == 0) begin
        matched_table = t;
        compared_spectra++;
        checks++;
        setting_floor = s;
        return;
      end

      // A crossbar write may land within a spectrum
      if (s > setting_floor && settings[s].kind == TAKES_ANYTIME && settings[s - 1].table_id >= 0)
        for (int split = 1; split < CHANNELS; split++)
          if (mismatches(settings[s - 1].table_id, f, 0, split - 1) == 0
              && mismatches(t, f, split, CHANNELS - 1) == 0) begin
            matched_table = t;
            compared_spectra++;
            checks++;
            setting_floor = s;
            return;
          end
      if (count < best_count) begin
        best = t;
        best_count = count;
      end
    end
    if (unknown)
      unchecked_spectra++;
    else if (best >= 0)
      report_mismatch(best, f);
  endfunction

  // Settings before the last can no longer be in use
  function automatic void settle();
    setting_floor = settings.size() - 1;
  endfunction

  function automatic void finish_spectrum();
    int f;
    logic [1:0] tag;

    in_spectrum = 0;
    f = spectrum_frame;
    if (f < 0)
      return;
    if (spectrum_valid) begin
      valid_spectra++;
      if (first_valid_out < 0)
        first_valid_out = spectrum_start;
      last_valid_out = spectrum_start;
    end else
      invalid_spectra++;
    if (spectrum_valid && must_invalid(f))
      fail($sformatf("spectrum of frame %0d (channel 0 at cycle %0d) has sb_valid = 1 but must be invalid",
                     f, spectrum_start));
    if (!spectrum_valid && !spectrum_cut && !may_invalid(f))
      fail($sformatf("spectrum of frame %0d (channel 0 at cycle %0d) has sb_valid = 0 but must be valid",
                     f, spectrum_start));
    tag = spectrum_tag_of(f);
    if (tag != 2'b11 && !spectrum_cut) begin
      checks++;
      if (spectrum_tag !== tag)
        fail($sformatf("flag_noise_out %b for frame %0d (channel 0 at cycle %0d), expected %b",
                       spectrum_tag, f, spectrum_start, tag));
    end
    if (spectrum_valid) begin
      matched_table = -1;
      if (spectrum_count != CHANNELS && spectrum_cut_slot == CHANNELS)
        fail($sformatf("valid spectrum of frame %0d ended after %0d channels", f, spectrum_count));
      else
        check_data(f);
      valid_log.push_back('{frame: f, start: spectrum_start, table_id: matched_table});
    end
  endfunction

  function automatic void start_spectrum(longint now);
    if (in_spectrum) begin
      spectrum_cut = 1;
      if (spectrum_frame >= 0 && frames[spectrum_frame].length == FRAME && !frames[spectrum_frame].ragged)
        fail($sformatf("spectrum of frame %0d cut after %0d cycles by flag_frame_out", spectrum_frame, now - spectrum_start));
      finish_spectrum();
    end
    spectrums_before(now);
    spectrum_frame = -1;
    if (next_out + 1 < frames.size() && frames[next_out].ragged && frames[next_out + 1].start + TOP_LATENCY == now)
      next_out++;
    if (next_out < frames.size() && frames[next_out].start + TOP_LATENCY <= now
        && now <= frames[next_out].start_late + TOP_LATENCY) begin
      spectrum_frame = next_out;
      next_out++;
    end else
      fail($sformatf("flag_frame_out at cycle %0d, but the next spectrum is due at %0d",
                     now, next_out < frames.size() ? frames[next_out].start + TOP_LATENCY : -1));
    in_spectrum = 1;
    spectrum_start = now;
    spectrum_valid = sb_valid === 1'b1;
    spectrum_valid_now = spectrum_valid;
    spectrum_cut_slot = CHANNELS;
    spectrum_cut = 0;
    spectrum_count = 0;
    spectrum_tag = flag_noise_out;
    spectra_out++;
  endfunction

  // Spectra that were due and never began
  function automatic void spectrums_before(longint now);
    while (next_out < frames.size() && (frames[next_out].dropped || frames[next_out].start_late + TOP_LATENCY < now)) begin
      if (!frames[next_out].dropped && !frames[next_out].ragged)
        fail($sformatf("no flag_frame_out for frame %0d, due at cycle %0d",
                       next_out, frames[next_out].start + TOP_LATENCY));
      next_out++;
    end
  endfunction

  // Output checks, then the inputs of the next cycle
  always @(negedge core_clk) begin
    longint now;
    now = cycle;

    if (in_reset) begin
      if (now > reset_assert + RELEASE_SPAN && sb_valid !== 1'b0)
        fail($sformatf("sb_valid is %b during the core reset", sb_valid));
    end else if (now > 16) begin
      if ($isunknown({sb_valid, flag_frame_out}))
        fail("sb_valid or flag_frame_out unknown");
      if (sb_valid === 1'b1 && quiet_low >= 0 && now >= quiet_low && (quiet_high < 0 || now <= quiet_high))
        fail($sformatf("sb_valid = 1 at cycle %0d while BIST runs", now));
      spectrums_before(now);
      if (flag_frame_out === 1'b1)
        start_spectrum(now);
      if (in_spectrum) begin
        longint offset;
        offset = now - spectrum_start;
        if (offset[0] == 0 && offset < 2 * CHANNELS) begin
          int slot;
          slot = offset / 2;
          spectrum_data[slot] = {sb_a_usb, sb_a_lsb, sb_b_usb, sb_b_lsb};
          spectrum_count++;
          if (sb_chan !== 9'(slot_channel(slot)))
            fail($sformatf("sb_chan %0d at cycle %0d, expected %0d", sb_chan, now, slot_channel(slot)));
          if (slot == CHANNELS - 1 && sb_valid === 1'b1)
            last_channel_valid.push_back(now);
          if (sb_valid !== spectrum_valid_now) begin
            if (spectrum_valid_now && sb_valid === 1'b0 && cut_allowed(now)) begin
              spectrum_valid_now = 0;
              spectrum_cut_slot = slot;
            end else
              fail($sformatf("sb_valid changed to %b within the spectrum of frame %0d at cycle %0d",
                             sb_valid, spectrum_frame, now));
          end else if (spectrum_valid_now && cut_due(now)) begin
            fail($sformatf("sb_valid still 1 at cycle %0d after a realignment cut the spectrum of frame %0d",
                           now, spectrum_frame));
            spectrum_valid_now = 0;
            spectrum_cut_slot = slot;
          end
        end else if (sb_valid !== 1'b0)
          fail($sformatf("sb_valid = 1 on a cycle without a channel (cycle %0d)", now));
        if (flag_noise_out !== spectrum_tag)
          fail($sformatf("flag_noise_out changed within a spectrum at cycle %0d", now));
        if (offset == FRAME - 1)
          finish_spectrum();
      end else if (sb_valid !== 1'b0)
        fail($sformatf("sb_valid = 1 outside any spectrum (cycle %0d)", now));
    end

    drive(now);
  end

  function automatic bit noise_value(int number, int pos);
    int phase;
    if (noise_period == 0)
      return noise_level;
    phase = number % noise_period;
    if (phase == noise_mixed)
      return pos >= FRAME / 2;
    return phase < noise_on;
  endfunction

  function automatic void drive(longint now);
    int next;
    bit pulse;
    bit release_now;
    logic [31:0] word;

    // Core reset
    release_now = 0;
    if (reset_cycles > 0) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_assert = now;
        if (in_spectrum) begin
          spectrum_cut = 1;
          in_spectrum = 0;
        end
        foreach (frames[f])
          if (frames[f].start_late + TOP_LATENCY >= now)
            frames[f].dropped = 1;
        if (frames.size() > 0 && frames[$].length == 0)
          frames[$].length = now - frames[$].start;
      end
      core_rst_n = 0;
      reset_cycles--;
    end else if (in_reset) begin
      core_rst_n = 1;
      in_reset = 0;
      release_now = 1;
    end

    // Frame position and pulse
    next = position == FRAME - 1 ? 0 : position + 1;
    pulse = 0;
    if (release_now)
      pulse = 1;
    else if (pulse_at >= 0 && next == pulse_at) begin
      pulse = 1;
      pulse_at = -1;

      // Further pulses in the cycles that follow, each a frame of one sample
      if (pulse_train > 0) begin
        pulse_at = 1;
        pulse_train--;
      end
    end else if (next == 0) begin
      if (skip_pulses > 0)
        skip_pulses--;
      else
        pulse = 1;
    end
    if (pulse || next == 0) begin
      frame_number++;
      if (!in_reset)
        new_frame(now, pulse && next != 0, release_now);
    end
    position = pulse ? 0 : next;

    // Samples and flags
    word = stimulus[(current_set * MAX_FRAMES + frame_number % set_frames[current_set]) * FRAME + position];
    adc0_data = word[7:0];
    adc1_data = word[15:8];
    adc2_data = word[23:16];
    adc3_data = word[31:24];
    flag_frame_in = pulse;
    flag_noise_in = noise_value(frame_number, position);
    if (!in_reset && frames.size() > 0) begin
      if (noise_value(frame_number, position))
        frames[$].ones++;
      else
        frames[$].zeros++;
    end
  endfunction

  function automatic void new_frame(longint now, bit realign, bit after_reset);
    frame_t frame;
    if (frames.size() > 0 && frames[$].length == 0)
      frames[$].length = now - frames[$].start;
    frame.start = now;
    frame.start_late = after_reset ? now + RELEASE_SPAN : now;
    frame.length = 0;
    frame.number = frame_number;
    frame.set = current_set;
    frame.ones = 0;
    frame.zeros = 0;
    frame.ragged = after_reset;
    frame.dropped = 0;
    frames.push_back(frame);

    // The reset's end, and a pulse that disagrees with the counter
    if (after_reset) begin
      events.push_back('{low: now, high: now + RELEASE_SPAN, slack: EVENT_SLACK, first_frame: frames.size() - 1,
                         last_frame: frames.size() - 1, certain: 1});
      first_after_reset = frames.size() - 1;
      counter_known = 0;
      realignments = 0;
      possible_realignments = 0;
    end else if (!counter_known) begin
      events.push_back('{low: now + REALIGN_DELAY - 1, high: now + REALIGN_DELAY - 1, slack: 0,
                         first_frame: frames.size() - 1, last_frame: frames.size() - 1, certain: 0});
      possible_realignments++;
      counter_known = 1;
      add_cut(now + REALIGN_DELAY, now + REALIGN_DELAY, 0);
    end else if (realign) begin
      events.push_back('{low: now + REALIGN_DELAY - 1, high: now + REALIGN_DELAY - 1, slack: 0,
                         first_frame: frames.size() - 1, last_frame: frames.size() - 1, certain: 1});
      realignments++;
      add_cut(now + REALIGN_DELAY, now + REALIGN_DELAY, 1);
      if (frames.size() > 1)
        frames[frames.size() - 2].dropped = 1;
    end
  endfunction

  // Controls used by the tests
  task automatic core_reset(int cycles);
    reset_cycles = cycles;
    @(negedge core_clk);
    while (in_reset || reset_cycles > 0)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait until the spectrum of the frame now starting has left, and count
  task automatic wait_spectra(int count);
    int target;
    target = spectra_out + count;
    while (spectra_out < target)
      @(negedge core_clk);
  endtask

  // Wait until n valid spectra in a row have left
  task automatic wait_valid_run(int count, int limit);
    int start;
    int seen;
    start = spectra_out;
    seen = 0;
    while (seen < count && spectra_out - start < limit) begin
      int count;
      count = spectra_out;
      @(negedge core_clk);
      if (spectra_out != count)
        seen = spectrum_valid ? seen + 1 : 0;
    end
    if (seen < count)
      fail($sformatf("no run of %0d valid spectra within %0d spectra", count, limit));
  endtask

  // Bounds on STATUS[15:12] read between two cycles: spectra not yet begun to leave that
  // events known by then make invalid
  function automatic int invalid_to_come(longint read_low, longint read_high, bit most);
    int count;
    int to_come[$];
    int reaching[$];
    count = 0;
    foreach (events[e]) begin
      if (events[e].first_frame < 0)
        events[e].first_frame = frame_at(events[e].low);
      if (events[e].last_frame < 0)
        events[e].last_frame = frame_at(events[e].high);
    end

    // Spectra still to come, and the events that reach as far as the first of them. Window loads
    // leave hundreds of events, so the others are passed over once here rather than per frame.
    foreach (frames[f]) begin
      longint leaves;
      leaves = most ? frames[f].start_late + TOP_LATENCY : frames[f].start + TOP_LATENCY;
      if (!frames[f].dropped && leaves > (most ? read_low : read_high) && frames[f].start <= read_high + 16 * FRAME)
        to_come.push_back(f);
    end
    if (to_come.size() == 0)
      return 0;
    foreach (events[e])
      if (events[e].last_frame + INVALID_AFTER >= to_come[0])
        reaching.push_back(e);

    foreach (to_come[i]) begin
      int f;
      bit invalid;
      f = to_come[i];
      invalid = 0;
      foreach (reaching[r]) begin
        int e;
        int first;
        int last;
        e = reaching[r];
        first = events[e].first_frame;
        last = events[e].last_frame;
        if (most && events[e].low <= read_high && f <= last + INVALID_AFTER
            && frames[f].start_late + TOP_LATENCY > events[e].low - events[e].slack)
          invalid = 1;
        if (!most && events[e].certain && events[e].high <= read_low && f <= first + INVALID_AFTER
            && frames[f].start + TOP_LATENCY > events[e].high + events[e].slack)
          invalid = 1;
      end
      count += invalid;
    end
    return count > 15 ? 15 : count;
  endfunction

  // First valid spectrum that began to leave after a cycle
  function automatic int first_valid_after(longint when);
    foreach (valid_log[i])
      if (valid_log[i].start > when)
        return i;
    return -1;
  endfunction

  function automatic void summary();
    note($sformatf("stream: %0d spectra out, %0d valid, %0d invalid, %0d compared with the model, %0d unchecked",
                   spectra_out, valid_spectra, invalid_spectra, compared_spectra, unchecked_spectra));
  endfunction

endmodule
