// ============================================================================
// bf_link_driver.sv
// Digitizer link model for one lane
// ============================================================================
`timescale 1ns/1fs

module bf_link_driver (
  input  int          lane,
  input  logic [31:0] seed,
  input  int          gates,
  input  int          profiles,
  input  longint      core_period_fs,
  input  longint      start_fs,
  input  int          epoch,
  input  longint      phase_fs,
  input  longint      offset_fs,
  input  longint      jitter_fs,
  input  logic        stopped,
  input  longint      gap_snapshot,
  input  int          gap_ui,
  input  int          gap_length,
  input  longint      wide_snapshot,
  input  int          wide_ui,
  output logic        first_ui_rising,
  output logic        rx_fclk,
  output logic        rx_frame,
  output logic [3:0]  rx_data,
  output longint      capture_count,
  output longint      capture_snapshot,
  output longint      capture_fs
);

  // --------------------------------------------------------------------------
  // Time functions
  // --------------------------------------------------------------------------

  // $realtime goes through a real variable because Verilator truncates it
  // to whole time units when it is used directly in an expression.
  function automatic longint now_fs();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1.0e6);
  endfunction

  task automatic wait_until(input longint target_fs);
    longint now;
    now = now_fs();
    if (target_fs > now)
      #((target_fs - now) * 1.0e-6);
  endtask

  // Edge k of the link clock; half a link cycle is 17/16 of a core cycle
  function automatic longint edge_time(input longint k);
    return phase_fs + (k * 17 * core_period_fs) / 16;
  endfunction

  function automatic longint first_edge_at_or_after(input longint time_fs);
    longint k;
    k = ((time_fs - phase_fs) * 16) / (17 * core_period_fs);
    while (edge_time(k) < time_fs)
      k++;
    while (edge_time(k - 1) >= time_fs)
      k--;
    return k;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus formula
  // --------------------------------------------------------------------------

  function automatic logic [31:0] sample(input logic [31:0] seed_value, input int q,
                                         input int g, input int s, input int m);
    logic [31:0] x;
    if (seed_value[31])
      return 32'h7FFF_0000;
    x = seed_value * 32'h1656_67B1 + 32'(q) * 32'h9E37_79B1 + 32'(g) * 32'h85EB_CA77
      + 32'(s) * 32'hC2B2_AE3D + 32'(m) * 32'h27D4_EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // --------------------------------------------------------------------------
  // Link clock, frame and data
  // --------------------------------------------------------------------------

  // Data changes between edges, on the core clock edge nearest the middle of
  // the UI (at most a quarter core period from it), so that every link edge
  // has at least 0.26 UI of data on either side. Changing on a core edge adds
  // no time step of its own to the simulation, where a change halfway between
  // link edges would add one per UI and lane. A stopped clock keeps its level
  // while the stream runs on, so it resumes on the global timeline. A gap
  // drops the edges of gap_length UI from UI gap_ui of one snapshot, and an
  // even length leaves the clock on its old grid afterwards.
  initial begin
    longint      k;
    longint      k_base;
    longint      ui;
    longint      snapshot;
    longint      nominal_fs;
    longint      change_fs;
    longint      edge_fs;
    longint      half_fs;
    longint      last_edge_fs;
    longint      profile_length;
    longint      in_profile;
    int          current_epoch;
    int          ui_in_snapshot;
    logic [31:0] word;
    logic        level;
    logic        in_gap;

    rx_fclk          = 1'b0;
    first_ui_rising  = 1'b0;
    rx_frame         = 1'b0;
    rx_data          = 4'h0;
    capture_count    = 0;
    capture_snapshot = -1;
    capture_fs       = 0;
    word             = '0;
    current_epoch    = -1;
    last_edge_fs     = 0;
    k                = 0;
    k_base           = 0;

    wait (core_period_fs > 0 && epoch > 0);

    forever begin
      half_fs = (17 * core_period_fs) / 16;

      // new phase, offset or start; no phase shorter than half a link cycle
      if (epoch != current_epoch) begin
        current_epoch = epoch;
        k = first_edge_at_or_after(last_edge_fs + half_fs > now_fs() ? last_edge_fs + half_fs : now_fs());
        if ((k % 2 == 1) != rx_fclk)
          k++;
        k_base = first_edge_at_or_after(start_fs + offset_fs);
        first_ui_rising = (k_base % 2 == 0);
      end

      // data for this UI
      nominal_fs = edge_time(k);
      change_fs  = nominal_fs - half_fs / 2;
      change_fs  = ((change_fs + core_period_fs / 4) / (core_period_fs / 2)) * (core_period_fs / 2);  // core edge
      wait_until(change_fs);
      ui = k - k_base;
      if (ui < 0) begin
        rx_frame = 1'b0;
        rx_data  = 4'h0;
      end else begin
        profile_length = 32 * gates;
        snapshot       = ui / 64;
        ui_in_snapshot = int'(ui % 64);
        in_profile     = snapshot % profile_length;
        if (ui_in_snapshot % 8 == 0)
          word = sample(seed, int'((snapshot / profile_length) % profiles), int'(in_profile / 32),
                        int'(in_profile % 32), 8 * lane + ui_in_snapshot / 8);
        rx_data  = word[31 - 4 * (ui_in_snapshot % 8) -: 4];
        rx_frame = (ui_in_snapshot < 8) || (ui_in_snapshot < 16 && in_profile == 0);
        if (snapshot == wide_snapshot)
          rx_frame = ui_in_snapshot < wide_ui;
      end

      // clock edge
      edge_fs = nominal_fs;
      if (jitter_fs > 0)
        edge_fs += longint'($urandom_range(0, 32'(2 * jitter_fs))) - jitter_fs;
      wait_until(edge_fs);
      level  = (k % 2 == 0);
      in_gap = gap_snapshot >= 0 && ui >= gap_snapshot * 64 + gap_ui
               && ui < gap_snapshot * 64 + gap_ui + gap_length;
      if (!stopped && !in_gap && rx_fclk != level) begin
        rx_fclk      = level;
        last_edge_fs = edge_fs;
        if (ui >= 0 && ui % 64 == 63) begin
          capture_snapshot = ui / 64;
          capture_fs       = now_fs();
          capture_count    = capture_count + 1;
        end
      end
      k++;
    end
  end

endmodule
