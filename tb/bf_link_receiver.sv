// ============================================================================
// bf_link_receiver.sv
// Output link receiver, packet and latency checks
// ============================================================================
`timescale 1ns/1fs

module bf_link_receiver (
  input  logic        tx_fclk,
  input  logic [3:0]  tx_data,
  input  longint      core_period_fs,
  input  logic        monitor,
  input  logic        core_reset,
  input  longint      capture_count    [8],
  input  longint      capture_snapshot [8],
  input  longint      capture_fs       [8]
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int CASE_WORDS   = 131072;
  localparam int GATE_BASE    = 136;
  localparam int RING         = 4096;
  localparam int RECORDS      = 1024;
  localparam int DUMP_WORDS   = 16384;
  localparam int MAX_MESSAGES = 40;

  // Beam comparison rules
  localparam int RULE_EXACT   = 0;
  localparam int RULE_ANY     = 1;
  localparam int RULE_NEGATED = 2;

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------

  logic [31:0] case_words [CASE_WORDS];
  int          gates_per_profile  = 1;
  int          case_integration   = 1;
  int          profile_variants   = 1;
  int          dump_variants      = 0;
  int          lag_out_shift      = 0;
  int          case_out_shift     = 0;
  int          integration_length = 1;

  // Set by the bench. A run that writes SHIFTS in traffic lists the
  // OUT_SHIFT values that a gate packet may be formatted at, each with the
  // LAG_OUT_SHIFT written with it.
  bit          disturbed = 1'b0;
  int          shift_choices [$];
  int          choice_lag_out [$];

  // Packet being received
  logic [31:0] packet_words [71];
  bit          in_packet     = 1'b0;
  int          packet_beats  = 0;
  int          packet_length = 0;
  logic [31:0] packet_shift  = '0;
  longint      packet_fs     = 0;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int     errors            = 0;
  int     gates_received    = 0;
  int     gate_headers_seen = 0;
  int     dumps_checked     = 0;
  int     file_dumps        = 0;
  int     dump_words_seen   = 0;
  int     packets_cut       = 0;
  int     latency_min       = 1 << 30;
  int     latency_max       = -1;
  int     latency_gates     = 0;
  int     reset_latency_min = 1 << 30;
  int     reset_latency_max = -1;
  longint gate_close_log [$];
  bit     lag_saturated     = 1'b0;
  longint throughput_first_snapshot = -1;
  longint throughput_first_fs       = 0;
  longint throughput_last_snapshot  = -1;
  longint throughput_last_fs        = 0;
  int     shifted_packets [32];

  initial begin
    for (int shift = 0; shift < 32; shift++)
      shifted_packets[shift] = 0;
  end

  // --------------------------------------------------------------------------
  // Common functions
  // --------------------------------------------------------------------------

  function automatic longint now_fs();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1.0e6);
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("BENCH FAIL receiver: %s (at %0.3f ns)", message, real'(now_fs()) * 1.0e-6);
  endfunction

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int saturate16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic longint saturate32(input longint value, inout bit clamped);
    if (value > 64'sd2147483647) begin
      clamped = 1'b1;
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      clamped = 1'b1;
      return -64'sd2147483648;
    end
    return value;
  endfunction

  function automatic logic [31:0] expected_gate_word(input int q, input int g, input int b);
    return case_words[GATE_BASE + (q * gates_per_profile + g) * 64 + b];
  endfunction

  function automatic logic [31:0] expected_dump_word(input int q0, input int index);
    return case_words[GATE_BASE + profile_variants * gates_per_profile * 64
                      + q0 * 512 * gates_per_profile + index];
  endfunction

  // --------------------------------------------------------------------------
  // Configuration, called by the bench
  // --------------------------------------------------------------------------

  function automatic bit load_case(input string path);
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh(path, case_words);
    gates_per_profile  = int'(case_words[1]);
    case_integration   = int'(case_words[2]);
    lag_out_shift      = int'(case_words[3][19:16]);
    case_out_shift     = int'(case_words[3][4:0]);
    profile_variants   = int'(case_words[5]);
    dump_variants      = int'(case_words[6]);
    integration_length = case_integration;
    if (case_words[0] != 32'hBF0C_A5E0 || gates_per_profile < 1 || gates_per_profile > 32
        || profile_variants < 1 || case_integration < 1 || case_words[3][4:0] != case_words[3][12:8]
        || GATE_BASE + profile_variants * gates_per_profile * 64
           + dump_variants * 512 * gates_per_profile > CASE_WORDS) begin
      report($sformatf("case file %s is missing or malformed (magic 0x%08h)", path, case_words[0]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Capture times from the link models
  // --------------------------------------------------------------------------

  // A snapshot is complete once all eight lanes have sent its last UI. Its
  // time is that of the latest lane.
  longint     ring_snapshot [RING];
  longint     ring_fs       [RING];
  logic [7:0] ring_mask     [RING];
  longint     latest_close_snapshot = -1;

  // Link times of the gate whose header is being received
  longint     header_close_snapshot = -1;
  longint     header_close_fs       = -1;
  longint     header_first_fs       = -1;
  longint     header_marker_fs      = -1;
  bit         header_current        = 1'b0;

  initial begin
    for (int i = 0; i < RING; i++) begin
      ring_snapshot[i] = -1;
      ring_fs[i]       = 0;
      ring_mask[i]     = '0;
    end
  end

  function automatic void record_capture(input int lane, input longint snapshot, input longint time_fs);
    int index;
    if (snapshot < 0)
      return;
    index = int'(snapshot % RING);
    if (ring_snapshot[index] != snapshot) begin
      ring_snapshot[index] = snapshot;
      ring_fs[index]       = 0;
      ring_mask[index]     = '0;
    end
    ring_mask[index][lane] = 1'b1;
    if (time_fs > ring_fs[index])
      ring_fs[index] = time_fs;
    if (ring_mask[index] == 8'hFF && snapshot % 32 == 31 && snapshot > latest_close_snapshot)
      latest_close_snapshot = snapshot;
  endfunction

  // The link models moved to a new timeline. A gate packet already begun
  // keeps the times noted at its header but is left out of the new log.
  function automatic void forget_captures();
    for (int i = 0; i < RING; i++) begin
      ring_snapshot[i] = -1;
      ring_mask[i]     = '0;
    end
    latest_close_snapshot = -1;
    gate_close_log.delete();
    header_current = 1'b0;
  endfunction

  function automatic longint snapshot_fs(input longint snapshot);
    int index;
    if (snapshot < 0)
      return -1;
    index = int'(snapshot % RING);
    if (ring_snapshot[index] != snapshot || ring_mask[index] != 8'hFF)
      return -1;
    return ring_fs[index];
  endfunction

  function automatic void note_gate_timeline();
    longint gate_in_profile;
    header_close_snapshot = latest_close_snapshot;
    header_close_fs       = snapshot_fs(header_close_snapshot);
    header_first_fs       = snapshot_fs(header_close_snapshot - 31);
    gate_in_profile       = (header_close_snapshot / 32) % gates_per_profile;
    header_marker_fs      = snapshot_fs(header_close_snapshot - 32 * gate_in_profile - 31);
    header_current        = 1'b1;
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_capture
    always @(capture_count[lane])
      record_capture(lane, capture_snapshot[lane], capture_fs[lane]);
  end

  // --------------------------------------------------------------------------
  // Beam rules for phase writes during traffic
  // --------------------------------------------------------------------------

  // A gate whose first beat comes before change_begin_fs uses the old rule,
  // one whose first snapshot was captured after change_end_fs the new one,
  // and a gate in between may mix both, so its beam is not compared. Where
  // both rules agree the rule holds, also for a gate whose first snapshot
  // was not captured on every lane (a link clock that stopped or lost UIs).
  int     rule_before     [64];
  int     rule_after      [64];
  longint change_begin_fs [64];
  longint change_end_fs   [64];

  initial begin
    for (int b = 0; b < 64; b++) begin
      rule_before[b]     = RULE_EXACT;
      rule_after[b]      = RULE_EXACT;
      change_begin_fs[b] = 0;
      change_end_fs[b]   = 0;
    end
  end

  function automatic void begin_rule_change(input int beam, input int rule);
    rule_before[beam]     = rule_after[beam];
    rule_after[beam]      = rule;
    change_begin_fs[beam] = now_fs();
    change_end_fs[beam]   = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void end_rule_change(input int beam);
    change_end_fs[beam] = now_fs();
  endfunction

  function automatic int beam_rule(input int beam, input longint first_snapshot_fs, input longint header_fs);
    if (rule_before[beam] == rule_after[beam])
      return rule_after[beam];
    if (header_fs < change_begin_fs[beam])
      return rule_before[beam];
    if (first_snapshot_fs > change_end_fs[beam])
      return rule_after[beam];
    return RULE_ANY;
  endfunction

  function automatic bit component_ok(input int rule, input int got, input int expected);
    case (rule)
      RULE_EXACT: return got == expected;
      RULE_NEGATED:
        return got == saturate16(-longint'(expected)) || got == saturate16(-longint'(expected) + 1)
            || (expected == 32767 && got == -32768) || (expected == -32768 && got == 32767);
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit beam_ok(input int rule, input logic [31:0] got, input logic [31:0] expected);
    return component_ok(rule, signed16(got[31:16]), signed16(expected[31:16]))
        && component_ok(rule, signed16(got[15:0]), signed16(expected[15:0]));
  endfunction

  // --------------------------------------------------------------------------
  // Beam words at other shifts
  // --------------------------------------------------------------------------

  // A 16-bit result bounds the gate sum to a range, open at a saturated end.
  // A result at another OUT_SHIFT fits the case file's word where the two
  // ranges meet, and at the case file's own shift only the same word fits.
  localparam longint SUM_BOUND = 64'sd1 << 40;

  function automatic void sum_range(input int value, input int shift, output longint low,
                                    output longint high);
    longint unit;
    unit = longint'(1) << shift;
    low  = longint'(value) * unit - unit / 2;
    high = low + unit - 1;
    if (value == 32767)
      high = SUM_BOUND;
    if (value == -32768)
      low = -SUM_BOUND;
  endfunction

  function automatic bit component_fits(input int got, input int shift, input int expected);
    longint got_low;
    longint got_high;
    longint expected_low;
    longint expected_high;
    sum_range(got, shift, got_low, got_high);
    sum_range(expected, case_out_shift, expected_low, expected_high);
    return got_low <= expected_high && expected_low <= got_high;
  endfunction

  function automatic bit word_fits(input logic [31:0] got, input int shift, input logic [31:0] expected);
    return component_fits(signed16(got[31:16]), shift, signed16(expected[31:16]))
        && component_fits(signed16(got[15:0]), shift, signed16(expected[15:0]));
  endfunction

  // The first of shift_choices at which all 64 beams fit, or -1
  function automatic int formatted_shift(input int q, input int g);
    bit fits;
    foreach (shift_choices[i]) begin
      fits = 1'b1;
      for (int b = 0; b < 64 && fits; b++)
        fits = word_fits(packet_words[1 + b], shift_choices[i], expected_gate_word(q, g, b));
      if (fits)
        return shift_choices[i];
    end
    return -1;
  endfunction

  function automatic void add_shift_choice(input int out_shift, input int lag_shift);
    shift_choices.push_back(out_shift);
    choice_lag_out.push_back(lag_shift);
  endfunction

  function automatic void clear_shift_choices();
    shift_choices.delete();
    choice_lag_out.delete();
  endfunction

  function automatic int shifted_candidates(input int g);
    int mask;
    mask = 0;
    for (int q = 0; q < profile_variants && q < 31; q++)
      if (formatted_shift(q, g) >= 0)
        mask |= 1 << q;
    return mask;
  endfunction

  // The shift of each beam of a packet that fits none, with runs of beams at
  // one shift joined. A beam whose I and Q fit different shifts names both.
  function automatic string shift_text(input int q, input int g);
    string       text;
    string       label;
    string       run_label;
    int          run_start;
    int          i_shift;
    int          q_shift;
    int          both_shift;
    logic [31:0] got;
    logic [31:0] expected;
    text      = "";
    run_label = "";
    run_start = 0;
    for (int b = 0; b <= 64; b++) begin
      label = "end";
      if (b < 64) begin
        got        = packet_words[1 + b];
        expected   = expected_gate_word(q, g, b);
        i_shift    = -1;
        q_shift    = -1;
        both_shift = -1;
        foreach (shift_choices[i]) begin
          if (i_shift < 0 && component_fits(signed16(got[31:16]), shift_choices[i], signed16(expected[31:16])))
            i_shift = shift_choices[i];
          if (q_shift < 0 && component_fits(signed16(got[15:0]), shift_choices[i], signed16(expected[15:0])))
            q_shift = shift_choices[i];
          if (both_shift < 0 && word_fits(got, shift_choices[i], expected))
            both_shift = shift_choices[i];
        end
        if (both_shift >= 0) begin
          label = $sformatf("at %0d", both_shift);
        end else if (i_shift >= 0 && q_shift >= 0) begin
          label = $sformatf("0x%08h with I at %0d and Q at %0d", got, i_shift, q_shift);
        end else begin
          label = $sformatf("0x%08h at none", got);
        end
      end
      if (b > 0 && label != run_label) begin
        if (text != "")
          text = {text, ", "};
        if (b - 1 == run_start)
          text = {text, $sformatf("beam %0d %s", run_start, run_label)};
        else
          text = {text, $sformatf("beams %0d to %0d %s", run_start, b - 1, run_label)};
        run_start = b;
      end
      run_label = label;
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Gate records
  // --------------------------------------------------------------------------

  // Every gate packet since the last core reset, in arrival order. Profile
  // numbers are unwrapped so that they keep increasing.
  int          record_count = 0;
  longint      record_profile [RECORDS];
  int          record_gate    [RECORDS];
  int          record_lag_out [RECORDS];
  logic [31:0] record_beam    [RECORDS * 64];

  longint      profile_marker_fs [longint];
  int          profile_gate_mask [longint];
  bit          profile_exact     [longint];
  int          profile_q         [longint];

  bit          sequence_valid    = 1'b0;
  int          last_profile_raw  = 0;
  longint      last_profile      = 0;
  int          last_gate         = 0;
  int          last_q            = 0;
  longint      first_profile     = 0;
  int          gate_messages     = 0;

  function automatic string beam_text(input logic [31:0] word);
    return $sformatf("(%0d, %0d)", signed16(word[31:16]), signed16(word[15:0]));
  endfunction

  // Profile indices whose expected words match this gate
  function automatic int candidates(input int g, input int word_base, input longint first_fs,
                                    input longint header_fs);
    int mask;
    int rule;
    bit match;
    mask = 0;
    for (int q = 0; q < profile_variants && q < 31; q++) begin
      match = 1'b1;
      for (int b = 0; b < 64 && match; b++) begin
        rule = beam_rule(b, first_fs, header_fs);
        if (!beam_ok(rule, packet_words[word_base + b], expected_gate_word(q, g, b)))
          match = 1'b0;
      end
      if (match)
        mask |= 1 << q;
    end
    return mask;
  endfunction

  function automatic void handle_gate(input longint header_fs);
    logic [31:0] header;
    int          profile_raw;
    int          g;
    int          q_time;
    int          g_time;
    int          q_identified;
    int          mask;
    int          latency;
    int          mismatches;
    int          rule;
    int          shift;
    int          lag_shift;
    longint      close_snapshot;
    longint      close_fs;
    longint      first_fs;
    longint      profile;
    longint      delta;
    longint      profile_index;
    bit          exact;
    string       detail;

    header      = packet_words[0];
    profile_raw = int'(header[27:16]);
    g           = int'(header[12:8]);
    gates_received++;

    if (header[15:13] != 0 || header[7:0] != 0)
      report($sformatf("gate header 0x%08h has reserved bits set", header));
    if (g >= gates_per_profile)
      report($sformatf("gate header 0x%08h names gate %0d of %0d", header, g, gates_per_profile));

    // gate on the link timeline
    close_snapshot = header_close_snapshot;
    close_fs       = header_close_fs;
    if (close_snapshot < 0 || close_fs < 0) begin
      report($sformatf("gate packet 0x%08h before any gate was complete on the links", header));
      return;
    end
    first_fs      = header_first_fs;
    profile_index = close_snapshot / (32 * gates_per_profile);
    q_time        = int'(profile_index % profile_variants);
    g_time        = int'((close_snapshot / 32) % gates_per_profile);
    latency       = int'((header_fs - close_fs) / core_period_fs);

    latency_gates++;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency < reset_latency_min) reset_latency_min = latency;
    if (latency > reset_latency_max) reset_latency_max = latency;
    if (header_current) begin
      gate_close_log.push_back(close_snapshot);
      if (throughput_first_snapshot < 0) begin
        throughput_first_snapshot = close_snapshot;
        throughput_first_fs       = header_fs;
      end
      throughput_last_snapshot = close_snapshot;
      throughput_last_fs       = header_fs;
    end

    if (g != g_time)
      report($sformatf("gate packet 0x%08h names gate %0d, the links closed gate %0d (snapshot %0d)",
                       header, g, g_time, close_snapshot));

    // sequence of profiles and gates
    if (!sequence_valid) begin
      profile = longint'(profile_raw) + 4096;
      first_profile = profile;
      if (!disturbed && (profile_raw != 0 || g != 0))
        report($sformatf("the first gate packet after a core reset is gate %0d of profile %0d, expected gate 0 of profile 0",
                         g, profile_raw));
    end else begin
      delta   = longint'((profile_raw - last_profile_raw) & 12'hFFF);
      profile = last_profile + delta;
      if (delta == 0) begin
        if (g <= last_gate)
          report($sformatf("gate %0d of profile %0d repeats or goes back after gate %0d", g, profile_raw,
                           last_gate));
        else if (g != last_gate + 1 && !disturbed)
          report($sformatf("gate %0d of profile %0d follows gate %0d", g, profile_raw, last_gate));
      end else begin
        if (delta != 1 && !disturbed)
          report($sformatf("profile %0d follows profile %0d", profile_raw, last_profile_raw));
        if (delta > 8)
          report($sformatf("profile number jumps from %0d to %0d", last_profile_raw, profile_raw));
        if (!disturbed && (g != 0 || last_gate != gates_per_profile - 1))
          report($sformatf("profile %0d starts at gate %0d after gate %0d of the previous one",
                           profile_raw, g, last_gate));
      end
    end

    // profile index by matching, then following the sequence
    if (shift_choices.size() > 0)
      mask = shifted_candidates(g);
    else
      mask = candidates(g, 1, first_fs, header_fs);
    if (sequence_valid && profile == last_profile) begin
      q_identified = last_q;
    end else if (sequence_valid && !disturbed) begin
      q_identified = int'((last_q + (profile - last_profile)) % profile_variants);
    end else if (mask != 0 && mask[q_time]) begin
      q_identified = q_time;
    end else begin
      q_identified = -1;
      for (int q = 0; q < profile_variants && q < 31; q++)
        if (mask[q] && q_identified < 0)
          q_identified = q;
    end
    if (q_identified < 0)
      report($sformatf("gate %0d of profile %0d matches no profile of the case (links: q %0d gate %0d)",
                       g, profile_raw, q_time, g_time));
    else if (q_identified != q_time)
      report($sformatf("gate %0d of profile %0d follows profile index %0d, the links sent %0d", g,
                       profile_raw, q_identified, q_time));

    // beams against the links' profile and gate
    mismatches = 0;
    exact      = 1'b1;
    detail     = "";
    shift      = case_out_shift;
    lag_shift  = lag_out_shift;
    if (shift_choices.size() > 0) begin
      shift = formatted_shift(q_time, g_time);
      if (shift >= 0) begin
        shifted_packets[shift]++;
        exact = shift == case_out_shift;
        foreach (shift_choices[i])
          if (shift_choices[i] == shift)
            lag_shift = choice_lag_out[i];
      end else begin
        exact = 1'b0;
        detail = shift_text(q_time, g_time);
        report($sformatf("gate %0d of profile %0d (q %0d) fits no single OUT_SHIFT: %s", g, profile_raw,
                         q_time, detail));
      end
    end
    for (int b = 0; b < 64 && shift_choices.size() == 0; b++) begin
      rule = beam_rule(b, first_fs, header_fs);
      if (rule != RULE_EXACT)
        exact = 1'b0;
      if (!beam_ok(rule, packet_words[1 + b], expected_gate_word(q_time, g_time, b))) begin
        mismatches++;
        if (mismatches <= 3)
          detail = {detail, $sformatf(" beam %0d %s expected %s", b, beam_text(packet_words[1 + b]),
                                      beam_text(expected_gate_word(q_time, g_time, b)))};
      end
    end
    if (mismatches > 0) begin
      exact = 1'b0;
      report($sformatf("gate %0d of profile %0d (q %0d): %0d beams differ:%s", g, profile_raw, q_time,
                       mismatches, detail));
    end

    // record
    if (!profile_gate_mask.exists(profile)) begin
      profile_gate_mask[profile] = 0;
      profile_exact[profile]     = 1'b1;
      profile_q[profile]         = q_time;
      profile_marker_fs[profile] = header_marker_fs;
    end
    profile_gate_mask[profile] |= 1 << g;
    if (!exact || profile_q[profile] != q_time)
      profile_exact[profile] = 1'b0;
    if (record_count < RECORDS) begin
      record_profile[record_count] = profile;
      record_gate[record_count]    = g;
      record_lag_out[record_count] = lag_shift;
      for (int b = 0; b < 64; b++)
        record_beam[record_count * 64 + b] = packet_words[1 + b];
      record_count++;
    end else begin
      report("too many gate records");
    end

    if (gate_messages < 400) begin
      gate_messages++;
      $display("gate      profile %4d gate %2d  q %0d  snapshot %6d  latency %2d cycles%s", profile_raw,
               g, q_time, close_snapshot, latency,
               shift_choices.size() == 0 ? "" : shift < 0 ? "  OUT_SHIFT none" : $sformatf("  OUT_SHIFT %0d", shift));
    end

    sequence_valid   = 1'b1;
    last_profile_raw = profile_raw;
    last_profile     = profile;
    last_gate        = g;
    last_q           = q_time;
  endfunction

  // --------------------------------------------------------------------------
  // Lag products from received gate words
  // --------------------------------------------------------------------------

  logic [31:0] own_words [DUMP_WORDS];

  function automatic bit lag_chain(input int record, input int lag);
    for (int j = 1; j <= lag; j++) begin
      if (record - j < 0)
        return 1'b0;
      if (record_profile[record - j] != record_profile[record]
          || record_gate[record - j] != record_gate[record] - j)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit own_dump(input longint start_profile, input int length);
    bit     written [32];
    bit     clamped;
    int     g;
    int     index;
    longint a_re, a_im, b_re, b_im, product_re, product_im, sum_re, sum_im;
    logic [31:0] a, other;

    clamped = 1'b0;
    for (int i = 0; i < 512 * gates_per_profile; i++)
      own_words[i] = '0;
    for (int i = 0; i < 32; i++)
      written[i] = 1'b0;

    for (int r = 0; r < record_count; r++) begin
      if (record_profile[r] < start_profile || record_profile[r] >= start_profile + length)
        continue;
      g = record_gate[r];
      for (int b = 0; b < 64; b++) begin
        a    = record_beam[r * 64 + b];
        a_re = longint'(signed16(a[31:16]));
        a_im = longint'(signed16(a[15:0]));
        for (int k = 0; k < 4; k++) begin
          index = (b * gates_per_profile + g) * 8 + 2 * k;
          if (k == 0 || (g >= k && lag_chain(r, k))) begin
            other      = record_beam[(r - k) * 64 + b];
            b_re       = longint'(signed16(other[31:16]));
            b_im       = longint'(signed16(other[15:0]));
            product_re = (a_re * b_re + a_im * b_im) >>> record_lag_out[r];
            product_im = (a_im * b_re - a_re * b_im) >>> record_lag_out[r];
            sum_re     = product_re;
            sum_im     = product_im;
            if (written[g]) begin
              sum_re += longint'($signed(own_words[index]));
              sum_im += longint'($signed(own_words[index + 1]));
            end
            own_words[index]     = 32'(saturate32(sum_re, clamped));
            own_words[index + 1] = 32'(saturate32(sum_im, clamped));
          end else if (!written[g]) begin
            own_words[index]     = '0;
            own_words[index + 1] = '0;
          end
        end
      end
      written[g] = 1'b1;
    end
    return clamped;
  endfunction

  // --------------------------------------------------------------------------
  // Dumps
  // --------------------------------------------------------------------------

  logic [31:0] dump_words [DUMP_WORDS];
  bit          dump_open            = 1'b0;
  int          dump_next            = 0;
  int          dump_integration     = 0;
  int          last_integration     = -1;
  longint      integration_floor    = -1;
  longint      last_dump_end_fs     = -1;
  bit          first_dump_in_epoch  = 1'b1;

  function automatic int dump_length();
    return 512 * gates_per_profile;
  endfunction

  function automatic string component_name(input int odd);
    if (odd != 0)
      return "Q";
    return "I";
  endfunction

  function automatic string phase_name(input logic level);
    if (level)
      return "low";
    return "high";
  endfunction

  function automatic string dump_index_text(input int index);
    int lag_word;
    lag_word = index % 8;
    return $sformatf("word %0d (beam %0d gate %0d lag %0d %s)", index, index / (8 * gates_per_profile),
                     (index / 8) % gates_per_profile, lag_word / 2, component_name(lag_word % 2));
  endfunction

  function automatic int first_difference(input bit against_file, input int q0);
    logic [31:0] expected;
    for (int i = 0; i < dump_length(); i++) begin
      expected = against_file ? expected_dump_word(q0, i) : own_words[i];
      if (dump_words[i] != expected)
        return i;
    end
    return -1;
  endfunction

  function automatic void handle_dump();
    logic [31:0] header;
    int          count;
    int          start;
    int          integration;
    header      = packet_words[0];
    count       = int'(header[27:21]);
    start       = int'(header[20:7]);
    integration = int'(header[6:0]);

    if (count < 1 || count > 70)
      report($sformatf("dump header 0x%08h has %0d words", header, count));
    if (!dump_open) begin
      if (start != 0) begin
        report($sformatf("dump starts at word %0d (header 0x%08h)", start, header));
        return;
      end
      if (last_integration >= 0 && integration != ((last_integration + 1) & 7'h7F))
        report($sformatf("dump of integration %0d follows integration %0d", integration, last_integration));
      dump_open        = 1'b1;
      dump_next        = 0;
      dump_integration = integration;
    end else begin
      if (integration != dump_integration)
        report($sformatf("dump packet of integration %0d inside the dump of %0d", integration,
                         dump_integration));
      if (start != dump_next)
        report($sformatf("dump packet starts at word %0d, the stream is at %0d", start, dump_next));
    end
    if (start + count > dump_length()) begin
      report($sformatf("dump packet runs to word %0d of %0d", start + count, dump_length()));
      dump_open = 1'b0;
      return;
    end
    for (int i = 0; i < count; i++)
      dump_words[start + i] = packet_words[1 + i];
    dump_next        = start + count;
    dump_words_seen += count;
    if (dump_next == dump_length()) begin
      dump_open        = 1'b0;
      last_integration = dump_integration;
      evaluate_dump(now_fs());
    end
  endfunction

  // The integration must start at the first profile after a core reset, or
  // at a profile that began after the previous dump's last read, which lies
  // at most one longest dump packet before the dump's end. Those starts are
  // tried first, because the stimulus repeats every Q profiles, and then any
  // other start, to name the one that the design took.
  function automatic longint allowed_start();
    if (first_dump_in_epoch)
      return first_profile;
    for (longint p = integration_floor + 1; p <= last_profile; p++)
      if (profile_marker_fs.exists(p) && profile_marker_fs[p] >= last_dump_end_fs - 1250 * core_period_fs)
        return p;
    return integration_floor + 1;
  endfunction

  function automatic bit start_allowed(input longint start, input longint expected);
    if (first_dump_in_epoch)
      return start == expected || (disturbed && !profile_gate_mask.exists(start) && start == expected - 1);
    return start == expected || start == expected + 1
        || (disturbed && !profile_gate_mask.exists(start) && start <= expected + 1);
  endfunction

  function automatic void evaluate_dump(input longint end_fs);
    longint latest;
    longint lowest;
    longint expected;
    longint start;
    longint candidate;
    bit     found;
    bit     clamped;
    bit     clean;
    int     q0;
    int     difference;
    string  message;

    latest   = sequence_valid ? last_profile : integration_floor;
    lowest   = first_dump_in_epoch ? first_profile - 1 : integration_floor + 1;
    expected = allowed_start();
    // In a disturbed run an integration may be cut short before any of its
    // gates was sent, so it may start after the last profile received
    if (disturbed && latest <= expected)
      latest = expected + 1;
    found    = 1'b0;
    start    = expected;
    clamped  = 1'b0;

    // allowed starts, then the rest
    for (int pass = 0; pass < 2 && !found; pass++)
      for (candidate = lowest; candidate <= latest && !found; candidate++) begin
        if ((pass == 0) != start_allowed(candidate, expected))
          continue;
        clamped = own_dump(candidate, integration_length);
        if (first_difference(1'b0, 0) < 0) begin
          found = 1'b1;
          start = candidate;
        end
      end

    if (!found) begin
      clamped    = own_dump(expected, integration_length);
      difference = first_difference(1'b0, 0);
      report($sformatf("dump of integration %0d matches no run of %0d profiles from %0d to %0d; from %0d: %s is 0x%08h, lag products give 0x%08h",
                       dump_integration, integration_length, lowest & 12'hFFF, latest & 12'hFFF,
                       expected & 12'hFFF, dump_index_text(difference), dump_words[difference],
                       own_words[difference]));
      integration_floor = latest;
    end else begin
      if (!start_allowed(start, expected)) begin
        if (first_dump_in_epoch)
          message = "the first after reset";
        else
          message = "or the next";
        report($sformatf("integration %0d starts at profile %0d, expected %0d, %s", dump_integration,
                         start & 12'hFFF, expected & 12'hFFF, message));
      end

      // clean integrations are compared with the case file too
      clean = integration_length == case_integration;
      for (longint p = start; p < start + integration_length; p++)
        if (!profile_gate_mask.exists(p) || profile_gate_mask[p] != (1 << gates_per_profile) - 1
            || !profile_exact[p]
            || profile_q[p] != int'((profile_q[start] + (p - start)) % profile_variants))
          clean = 1'b0;
      q0 = clean ? profile_q[start] : -1;
      if (clean && q0 >= dump_variants)
        clean = 1'b0;
      if (clean) begin
        file_dumps++;
        difference = first_difference(1'b1, q0);
        if (difference >= 0) begin
          clean = 1'b0;
          report($sformatf("dump of integration %0d (profiles %0d..%0d, q0 %0d): %s is 0x%08h, the case file has 0x%08h",
                           dump_integration, start & 12'hFFF, (start + integration_length - 1) & 12'hFFF, q0,
                           dump_index_text(difference), dump_words[difference],
                           expected_dump_word(q0, difference)));
        end
      end
      if (clamped)
        lag_saturated = 1'b1;
      message = $sformatf("dump      integration %0d  profiles %0d..%0d  matches ", dump_integration,
                          start & 12'hFFF, (start + integration_length - 1) & 12'hFFF);
      if (clean)
        message = {message, $sformatf("the case file (q0 %0d) and ", q0)};
      message = {message, "the lag products of its gates"};
      if (clamped)
        message = {message, ", saturated"};
      $display("%s", message);
      integration_floor = start + integration_length - 1;
    end
    dumps_checked++;
    first_dump_in_epoch = 1'b0;
    last_dump_end_fs    = end_fs;
  endfunction

  // The words of an open dump received so far against the lag products of
  // an integration, or -1 where all agree. The products are formed over the
  // whole integration, so a saturation anywhere in it is recorded.
  function automatic int dump_prefix_difference(input longint start_profile);
    if (own_dump(start_profile, integration_length))
      lag_saturated = 1'b1;
    for (int i = 0; i < dump_next; i++)
      if (dump_words[i] != own_words[i])
        return i;
    return -1;
  endfunction

  // The same words against the case file's stream q0
  function automatic int dump_prefix_file_difference(input int q0);
    for (int i = 0; i < dump_next; i++)
      if (dump_words[i] != expected_dump_word(q0, i))
        return i;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  function automatic int gates_closed_after(input longint snapshot);
    int count;
    count = 0;
    foreach (gate_close_log[i])
      if (gate_close_log[i] > snapshot)
        count++;
    return count;
  endfunction

  function automatic void forget_state();
    reset_latency_min   = 1 << 30;
    reset_latency_max   = -1;
    record_count        = 0;
    sequence_valid      = 1'b0;
    dump_open           = 1'b0;
    dump_next           = 0;
    last_integration    = -1;
    integration_floor   = -1;
    first_dump_in_epoch = 1'b1;
    profile_marker_fs.delete();
    profile_gate_mask.delete();
    profile_exact.delete();
    profile_q.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Beat decoder
  // --------------------------------------------------------------------------

  function automatic void take_beat(input logic [3:0] nibble, input longint time_fs);
    if (!in_packet) begin
      if (nibble == 4'h0)
        return;
      if (nibble != 4'hA && nibble != 4'hD) begin
        report($sformatf("beat 0x%0h outside a packet", nibble));
        return;
      end
      in_packet     = 1'b1;
      packet_beats  = 0;
      packet_length = 1;
      packet_fs     = time_fs;
      if (nibble == 4'hA) begin
        gate_headers_seen++;
        note_gate_timeline();
      end
    end
    packet_shift = {packet_shift[27:0], nibble};
    packet_beats++;
    if (packet_beats % 8 == 0) begin
      packet_words[packet_beats / 8 - 1] = packet_shift;
      if (packet_beats == 8)
        packet_length = packet_shift[31:28] == 4'hA ? 65 : 1 + int'(packet_shift[27:21]);
      if (packet_beats / 8 == packet_length) begin
        in_packet = 1'b0;
        if (packet_words[0][31:28] == 4'hA)
          handle_gate(packet_fs);
        else
          handle_dump();
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clock and data window
  // --------------------------------------------------------------------------

  // Each tx_fclk phase lasts 2 core cycles, or 3 where the divider is phased
  // to the first release, and data changes one core cycle from every edge.
  // Around a core reset the clock may stay low for longer.
  longint last_edge_fs        = -1;
  longint last_change_fs      = -1;
  longint reset_begin_fs      = 0;
  int     edges_after_reset   = 0;
  int     stretched_phases    = 0;
  bit     reset_seen          = 1'b0;
  longint tolerance_fs        = 1000;

  always @(posedge core_reset) begin
    reset_begin_fs    = now_fs();
    reset_seen        = 1'b1;
    edges_after_reset = 0;
    if (in_packet) begin
      in_packet = 1'b0;
      packets_cut++;
    end
    forget_state();
  end

  always @(tx_data) begin
    longint time_fs;
    time_fs = now_fs();
    if (monitor && last_edge_fs >= 0 && time_fs - last_edge_fs < core_period_fs - tolerance_fs)
      report($sformatf("tx_data changed %0d ps after a tx_fclk edge", (time_fs - last_edge_fs) / 1000));
    if (monitor && core_reset && time_fs - reset_begin_fs > 8 * core_period_fs)
      report("tx_data changed late in a core reset");
    last_change_fs = time_fs;
  end

  always @(posedge tx_fclk or negedge tx_fclk) begin
    longint time_fs;
    longint phase_fs;
    time_fs = now_fs();
    if (monitor) begin
      phase_fs = time_fs - last_edge_fs;
      if (last_edge_fs >= 0 && phase_fs < 2 * core_period_fs - tolerance_fs)
        report($sformatf("tx_fclk %s phase of %0d ps", phase_name(tx_fclk), phase_fs / 1000));
      if (last_edge_fs >= 0 && !core_reset && edges_after_reset >= 2
          && phase_fs > 3 * core_period_fs + tolerance_fs)
        report($sformatf("tx_fclk %s phase of %0d ps", phase_name(tx_fclk), phase_fs / 1000));
      if (last_edge_fs >= 0 && phase_fs > 2 * core_period_fs + tolerance_fs)
        stretched_phases++;
      if (last_change_fs >= 0 && time_fs - last_change_fs < core_period_fs - tolerance_fs)
        report($sformatf("tx_data changed %0d ps before a tx_fclk edge", (time_fs - last_change_fs) / 1000));
      if (core_reset && tx_fclk && time_fs - reset_begin_fs > 8 * core_period_fs)
        report("tx_fclk rose late in a core reset");
    end
    last_edge_fs = time_fs;
    if (!core_reset)
      edges_after_reset++;

    // core_rst_n is synchronized inside the design, so a packet that a reset
    // of a cycle or less cuts can still send a few beats after the pin has
    // risen again. Beats in the first 8 cycles of a core reset are dropped.
    if (monitor && !core_reset && time_fs - reset_begin_fs > 8 * core_period_fs)
      take_beat(tx_data, time_fs);
  end

endmodule
