// ============================================================================
// bf_tb.sv
// Self-checking top-level testbench of bf_top
// ============================================================================
`timescale 1ns/1fs

module bf_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL     = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
  localparam logic [11:0] ADDRESS_GATES       = 12'h00C;
  localparam logic [11:0] ADDRESS_INTEGRATION = 12'h010;
  localparam logic [11:0] ADDRESS_SHIFTS      = 12'h014;
  localparam logic [11:0] ADDRESS_GATE_COUNT  = 12'h018;
  localparam logic [11:0] ADDRESS_DUMP_COUNT  = 12'h01C;
  localparam logic [11:0] ADDRESS_PHASE       = 12'h100;
  localparam logic [11:0] ADDRESS_LANE        = 12'h200;

  localparam int STATUS_ALIGNED       = 8;
  localparam int STATUS_DUMP_ACTIVE   = 9;
  localparam int STATUS_ALIGN_LOST    = 16;
  localparam int STATUS_LAG_SATURATED = 17;
  localparam int STATUS_EB_ERROR      = 18;
  localparam int STATUS_PROFILE_ERROR = 19;

  localparam logic [1:0]  OKAY        = 2'b00;
  localparam logic [1:0]  SLVERR      = 2'b10;
  localparam logic [31:0] UNITY_COEF  = 32'h4000_0000;
  localparam logic [31:0] MINUS_PHASE = 32'h0C00_0000;
  localparam logic [31:0] ID_VALUE    = 32'h4246_0001;

  localparam logic [11:0] RESERVED_ADDRESSES [6] = '{12'h020, 12'h0FC, 12'h0A0, 12'h400, 12'h7FC, 12'hFFC};

  localparam int RULE_EXACT     = 0;
  localparam int RULE_NEGATED   = 2;
  localparam int LATENCY_LIMIT  = 72;
  localparam int MAX_ERRORS     = 30;

  function automatic logic [11:0] lane_address(input int lane, input int register);
    return ADDRESS_LANE + 12'(64 * lane + 4 * register);
  endfunction

  function automatic logic [11:0] phase_address(input int beam);
    return ADDRESS_PHASE + 12'(4 * beam);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns      = 0.0;
  longint core_period_fs = 0;
  longint link_half_fs   = 0;
  longint snapshot_fs    = 0;
  longint core_cycle     = 0;
  logic   core_clk       = 1'b0;
  logic   axi_clk        = 1'b0;
  logic   scan_clk       = 1'b0;
  logic   standalone_on  = 1'b0;
  logic   standalone_clk = 1'b0;

  function automatic longint now_fs();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1.0e6);
  endfunction

  // axi_clk is set in the same step as core_clk so that both domains see
  // one edge, as the synchronous pair does in silicon. The standalone lanes'
  // clock follows core_clk only while standalone_on is set.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9412;
    core_period_fs = 2 * longint'(period_ns * 0.5e6);
    link_half_fs   = (17 * core_period_fs) / 16;
    snapshot_fs    = 68 * core_period_fs;
    forever begin
      core_clk       = 1'b1;
      axi_clk        = (core_cycle % 2 == 0);
      standalone_clk = standalone_on;
      core_cycle++;
      #(real'(core_period_fs / 2) * 1.0e-6);
      core_clk       = 1'b0;
      standalone_clk = 1'b0;
      #(real'(core_period_fs / 2) * 1.0e-6);
    end
  end

  initial forever begin
    #5.0;
    scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_rst_n = 1'b0;
  logic        axi_rst_n  = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [47:0] scan_in    = '0;
  logic [47:0] scan_out;

  logic [7:0]  rx_fclk;
  logic [7:0]  rx_frame;
  logic [3:0]  rx_data [8];
  logic        tx_fclk;
  logic [3:0]  tx_data;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  bf_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx_fclk_0     (rx_fclk[0]),
    .rx_fclk_1     (rx_fclk[1]),
    .rx_fclk_2     (rx_fclk[2]),
    .rx_fclk_3     (rx_fclk[3]),
    .rx_fclk_4     (rx_fclk[4]),
    .rx_fclk_5     (rx_fclk[5]),
    .rx_fclk_6     (rx_fclk[6]),
    .rx_fclk_7     (rx_fclk[7]),
    .rx_frame_0    (rx_frame[0]),
    .rx_frame_1    (rx_frame[1]),
    .rx_frame_2    (rx_frame[2]),
    .rx_frame_3    (rx_frame[3]),
    .rx_frame_4    (rx_frame[4]),
    .rx_frame_5    (rx_frame[5]),
    .rx_frame_6    (rx_frame[6]),
    .rx_frame_7    (rx_frame[7]),
    .rx_data_0     (rx_data[0]),
    .rx_data_1     (rx_data[1]),
    .rx_data_2     (rx_data[2]),
    .rx_data_3     (rx_data[3]),
    .rx_data_4     (rx_data[4]),
    .rx_data_5     (rx_data[5]),
    .rx_data_6     (rx_data[6]),
    .rx_data_7     (rx_data[7]),
    .tx_fclk       (tx_fclk),
    .tx_data       (tx_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Link models, receiver and AXI master
  // ==========================================================================

  logic [31:0] link_seed     = '0;
  int          link_gates    = 1;
  int          link_profiles = 1;
  longint      link_start_fs = 200_000_000;

  int          lane_epoch         [8];
  longint      lane_phase_fs      [8];
  longint      lane_offset_fs     [8];
  longint      lane_jitter_fs     [8];
  logic        lane_stop          [8];
  longint      lane_wide_snapshot [8];
  int          lane_wide_ui       [8];
  longint      lane_gap_snapshot  [8];
  int          lane_gap_ui        [8];
  int          lane_gap_length    [8];
  logic        lane_rising        [8];
  longint      capture_count    [8];
  longint      capture_snapshot [8];
  longint      capture_fs       [8];

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_epoch[lane]         = 0;
      lane_phase_fs[lane]      = 0;
      lane_offset_fs[lane]     = 0;
      lane_jitter_fs[lane]     = 0;
      lane_stop[lane]          = 1'b0;
      lane_wide_snapshot[lane] = -1;
      lane_wide_ui[lane]       = 0;
      lane_gap_snapshot[lane]  = -1;
      lane_gap_ui[lane]        = 0;
      lane_gap_length[lane]    = 0;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_link
    bf_link_driver u_link (
      .lane             (lane),
      .seed             (link_seed),
      .gates            (link_gates),
      .profiles         (link_profiles),
      .core_period_fs   (core_period_fs),
      .start_fs         (link_start_fs),
      .epoch            (lane_epoch[lane]),
      .phase_fs         (lane_phase_fs[lane]),
      .offset_fs        (lane_offset_fs[lane]),
      .jitter_fs        (lane_jitter_fs[lane]),
      .stopped          (lane_stop[lane]),
      .wide_snapshot    (lane_wide_snapshot[lane]),
      .wide_ui          (lane_wide_ui[lane]),
      .gap_snapshot     (lane_gap_snapshot[lane]),
      .gap_ui           (lane_gap_ui[lane]),
      .gap_length       (lane_gap_length[lane]),
      .first_ui_rising  (lane_rising[lane]),
      .rx_fclk          (rx_fclk[lane]),
      .rx_frame         (rx_frame[lane]),
      .rx_data          (rx_data[lane]),
      .capture_count    (capture_count[lane]),
      .capture_snapshot (capture_snapshot[lane]),
      .capture_fs       (capture_fs[lane])
    );
  end

  logic monitor = 1'b0;

  bf_link_receiver u_receiver (
    .tx_fclk          (tx_fclk),
    .tx_data          (tx_data),
    .core_period_fs   (core_period_fs),
    .monitor          (monitor),
    .core_reset       (!core_rst_n),
    .capture_count    (capture_count),
    .capture_snapshot (capture_snapshot),
    .capture_fs       (capture_fs)
  );

  bf_axi_master u_axi (
    .axi_clk   (axi_clk),
    .core_clk  (core_clk),
    .axi_rst_n (axi_rst_n),
    .awaddr    (s_axi_awaddr),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  // ==========================================================================
  // Standalone lanes
  // ==========================================================================

  // Twelve copies of bf_lane on one link model, each with its own resets and
  // releases, for lane_reader_reset. The link model starts only in that run.
  localparam int STANDALONE_LANES = 12;

  logic [STANDALONE_LANES-1:0] standalone_rst_n      = '0;
  logic [STANDALONE_LANES-1:0] standalone_link_reset = '0;
  logic [STANDALONE_LANES-1:0] standalone_release    = '0;
  logic [STANDALONE_LANES-1:0] standalone_valid;
  logic [STANDALONE_LANES-1:0] standalone_ready;
  logic [STANDALONE_LANES-1:0] standalone_locked;
  logic                        standalone_fclk;
  logic                        standalone_frame;
  logic [3:0]                  standalone_data;

  int     standalone_epoch    = 0;
  longint standalone_phase_fs = 0;
  logic   standalone_rising;
  longint standalone_captures;
  longint standalone_capture_fs;

  bf_link_driver u_standalone_link (
    .lane             (0),
    .seed             (link_seed),
    .gates            (link_gates),
    .profiles         (link_profiles),
    .core_period_fs   (core_period_fs),
    .start_fs         (link_start_fs),
    .epoch            (standalone_epoch),
    .phase_fs         (standalone_phase_fs),
    .offset_fs        (64'd0),
    .jitter_fs        (64'd0),
    .stopped          (1'b0),
    .wide_snapshot    (-64'sd1),
    .wide_ui          (0),
    .gap_snapshot     (-64'sd1),
    .gap_ui           (0),
    .gap_length       (0),
    .first_ui_rising  (standalone_rising),
    .rx_fclk          (standalone_fclk),
    .rx_frame         (standalone_frame),
    .rx_data          (standalone_data),
    .capture_count    (standalone_captures),
    .capture_snapshot (),
    .capture_fs       (standalone_capture_fs)
  );

  for (genvar index = 0; index < STANDALONE_LANES; index++) begin : g_standalone
    logic [63:0] row_data;
    logic        row_first;
    logic        eb_error;
    logic [31:0] cfg_rdata;
    logic [4:0]  scan_out;

    bf_lane u_lane (
      .rx_fclk     (standalone_fclk),
      .rx_frame    (standalone_frame),
      .rx_data     (standalone_data),
      .core_clk    (standalone_clk),
      .core_rst_n  (standalone_rst_n[index]),
      .link_reset  (standalone_link_reset[index]),
      .row_valid   (standalone_valid[index]),
      .row_data    (row_data),
      .row_ready   (standalone_ready[index]),
      .row_first   (row_first),
      .row_release (standalone_release[index]),
      .row_discard (1'b0),
      .link_locked (standalone_locked[index]),
      .eb_error    (eb_error),
      .cfg_valid   (1'b0),
      .cfg_write   (1'b0),
      .cfg_addr    (4'h0),
      .cfg_wdata   (32'h0),
      .cfg_rdata   (cfg_rdata),
      .scan_clk    (1'b0),
      .test_mode   (1'b0),
      .scan_en     (1'b0),
      .scan_in     (5'h0),
      .scan_out    (scan_out)
    );
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test_name = "";
  int    errors    = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, real'(now_fs()) * 1.0e-6);
  endfunction

  function automatic int total_errors();
    return errors + u_receiver.errors + u_axi.errors;
  endfunction

  function automatic void finish_run();
    int total;
    $display("summary   %0d gate packets, %0d dumps checked, %0d packets cut by core reset",
             u_receiver.gates_received, u_receiver.dumps_checked, u_receiver.packets_cut);
    if (u_receiver.latency_gates > 0) begin
      $display("summary   latency %0d to %0d core cycles over %0d gates", u_receiver.latency_min,
               u_receiver.latency_max, u_receiver.latency_gates);
      if (u_receiver.latency_max > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles is over %0d", u_receiver.latency_max, LATENCY_LIMIT));
      if (u_receiver.latency_max - u_receiver.latency_min > 1)
        fail($sformatf("latency varies from %0d to %0d cycles", u_receiver.latency_min,
                       u_receiver.latency_max));
      $display("FIGURE latency_cycles %0d", u_receiver.latency_max);
    end
    $display("FIGURE cycles %0d", core_cycle);
    total = total_errors();
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endfunction

  // Ends a run early once errors pile up, to keep failing runs short
  initial forever begin
    #500.0;
    if (total_errors() >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, total_errors());
      finish_run();
    end
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  // One delay instead of a wake-up per cycle; ends on a falling core edge
  task automatic cycles(input int count);
    if (count > 1)
      #(real'((count - 1) * core_period_fs + core_period_fs / 4) * 1.0e-6);
    @(negedge core_clk);
  endtask

  // Ends on the falling edge of core cycle `cycle`
  task automatic wait_cycle(input longint cycle);
    if (cycle - core_cycle > 2)
      cycles(int'(cycle - core_cycle - 1));
    while (core_cycle < cycle)
      @(negedge core_clk);
  endtask

  // Core cycle whose rising edge is the last one at or before time_fs
  function automatic longint cycle_at(input longint time_fs);
    return time_fs / core_period_fs + 1;
  endfunction

  function automatic longint current_snapshot();
    return (now_fs() - link_start_fs) / snapshot_fs;
  endfunction

  function automatic longint next_marker(input longint snapshot);
    longint profile_length;
    profile_length = 32 * link_gates;
    return ((snapshot + profile_length - 1) / profile_length) * profile_length;
  endfunction

  task automatic wait_snapshot(input longint snapshot);
    longint target;
    longint now;
    target = link_start_fs + snapshot * snapshot_fs;
    now    = now_fs();
    if (target > now)
      #(real'(target - now) * 1.0e-6);
  endtask

  function automatic longint profile_fs();
    return 32 * link_gates * snapshot_fs;
  endfunction

  // Status is read every few thousand cycles in clean runs
  bit     poll_status   = 1'b0;
  longint last_poll_fs  = 0;

  task automatic check_deadline(input longint deadline, input string what);
    if (now_fs() > deadline) begin
      fail($sformatf("timed out waiting for %s", what));
      finish_run();
    end
    if (poll_status && now_fs() - last_poll_fs > 2500 * core_period_fs) begin
      last_poll_fs = now_fs();
      check_live_status();
    end
  endtask

  // Gates built wholly from snapshots after the call
  task automatic wait_new_gates(input int count, input int profiles, input string what);
    longint after;
    longint deadline;
    after    = current_snapshot();
    deadline = now_fs() + longint'(profiles) * profile_fs();
    while (u_receiver.gates_closed_after(after + 31) < count) begin
      check_deadline(deadline, what);
      cycles(32);
    end
  endtask

  // Until the header of a gate built wholly from snapshots after the call
  // has been seen
  task automatic wait_new_header(input int profiles, input string what);
    longint after;
    longint deadline;
    int     headers;
    after    = current_snapshot();
    headers  = u_receiver.gate_headers_seen;
    deadline = now_fs() + longint'(profiles) * profile_fs();
    while (u_receiver.gate_headers_seen == headers || u_receiver.header_close_snapshot <= after + 31) begin
      check_deadline(deadline, what);
      @(negedge core_clk);
    end
  endtask

  task automatic wait_dumps(input int count, input int profiles, input string what);
    longint deadline;
    int     target;
    target   = u_receiver.dumps_checked + count;
    deadline = now_fs() + longint'(profiles) * profile_fs();
    while (u_receiver.dumps_checked < target) begin
      check_deadline(deadline, what);
      cycles(32);
    end
  endtask

  // Until the first packet of the next dump has been received
  task automatic wait_dump_begun(input int profiles, input string what);
    longint deadline;
    int     target;
    target   = u_receiver.dumps_checked;
    deadline = now_fs() + longint'(profiles) * profile_fs();
    while (!u_receiver.dump_open) begin
      if (u_receiver.dumps_checked > target) begin
        fail($sformatf("%s ended before the bench saw it begin", what));
        finish_run();
      end
      check_deadline(deadline, what);
      cycles(16);
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY);
    logic [1:0] response;
    u_axi.write(address, data, response);
    if (u_axi.aborted)
      fail($sformatf("write 0x%03h was not completed", address));
    else if (response != expected)
      fail($sformatf("write 0x%03h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (u_axi.aborted)
      fail($sformatf("read 0x%03h was not completed", address));
    else if (response != expected)
      fail($sformatf("read 0x%03h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = '1, input logic [1:0] response = OKAY);
    logic [31:0] data;
    read_register(address, data, response);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data,
                     expected, mask));
  endtask

  // Starts a write in core cycle `start`. Odd cycles carry the rising edges
  // of axi_clk, so the write leaves exactly then.
  task automatic write_register_at(input longint start, input logic [11:0] address,
                                   input logic [31:0] data);
    if (start % 2 == 0 || start <= core_cycle) begin
      fail($sformatf("a write cannot start in cycle %0d (now %0d)", start, core_cycle));
      return;
    end
    wait_cycle(start - 1);
    write_register(address, data);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDRESS_STATUS, status);
  endtask

  // ==========================================================================
  // Bench state of the design
  // ==========================================================================

  logic [27:0] phase_shadow [64];
  bit          phase_known  [64];
  logic [31:0] coef_shadow  [8][8];
  int          gates_at_reset = 0;
  int          dumps_at_reset = 0;

  initial begin
    for (int b = 0; b < 64; b++) begin
      phase_shadow[b] = '0;
      phase_known[b]  = 1'b0;
    end
    for (int lane = 0; lane < 8; lane++)
      for (int x = 0; x < 8; x++)
        coef_shadow[lane][x] = UNITY_COEF;
  end

  function automatic logic [31:0] case_word(input int index);
    return u_receiver.case_words[index];
  endfunction

  // ==========================================================================
  // Link settings
  // ==========================================================================

  // Arrival offsets are up to 7 UI plus the phase, so lanes stay within 8 UI
  function automatic void randomize_lanes();
    for (int lane = 0; lane < 8; lane++) begin
      lane_phase_fs[lane] = longint'($urandom_range(0, 32'(2 * link_half_fs - 1)));
      lane_offset_fs[lane] = longint'($urandom_range(0, 32'(7 * link_half_fs)));
      lane_jitter_fs[lane] = 0;
      lane_epoch[lane]++;
    end
  endfunction

  function automatic longint link_edge(input int lane, input longint k);
    return lane_phase_fs[lane] + (k * 17 * core_period_fs) / 16;
  endfunction

  // Moves each lane's phase and offset together, so that the edge one UI
  // after a snapshot's last UI, where the row pointer advances, lands within
  // 5 ps of a core edge, and adds 3 ps of jitter.
  function automatic void tight_lanes();
    longint k;
    longint remainder;
    longint shift;
    longint target;
    for (int lane = 0; lane < 8; lane++) begin
      lane_phase_fs[lane]  = longint'($urandom_range(0, 32'(2 * link_half_fs - 1)));
      lane_offset_fs[lane] = longint'($urandom_range(0, 32'(6 * link_half_fs)));
      target = longint'($urandom_range(0, 10000)) - 5000;
      k = ((link_start_fs + lane_offset_fs[lane] - lane_phase_fs[lane]) * 16) / (17 * core_period_fs);
      while (link_edge(lane, k) < link_start_fs + lane_offset_fs[lane])
        k++;
      while (link_edge(lane, k - 1) >= link_start_fs + lane_offset_fs[lane])
        k--;
      remainder = link_edge(lane, k + 64) % core_period_fs;
      shift     = ((target - remainder) % core_period_fs + core_period_fs) % core_period_fs;
      lane_phase_fs[lane]  += shift;
      lane_offset_fs[lane] += shift;
      lane_jitter_fs[lane]  = 3000;
      lane_epoch[lane]++;
    end
  endfunction

  function automatic string slip_text();
    string text;
    text = "";
    for (int lane = 0; lane < 8; lane++)
      if (lane_rising[lane])
        text = {text, "r"};
      else
        text = {text, "f"};
    return text;
  endfunction

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic start_case(input string path);
    if (!u_receiver.load_case(path)) begin
      fail($sformatf("cannot use %s", path));
      finish_run();
    end
    link_seed     = case_word(4);
    link_gates    = int'(case_word(1));
    link_profiles = int'(case_word(5));
    $display("case      %s: G %0d P %0d Q %0d D %0d shifts 0x%05h seed 0x%08h", path, link_gates,
             case_word(2), link_profiles, case_word(6), case_word(3), link_seed);
  endtask

  // Every core reset also draws new link phases and offsets
  task automatic core_reset_begin();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    randomize_lanes();
    for (int lane = 0; lane < 8; lane++)
      for (int x = 0; x < 8; x++)
        coef_shadow[lane][x] = UNITY_COEF;
    gates_at_reset = u_receiver.gates_received;
    dumps_at_reset = u_receiver.dumps_checked;
  endtask

  task automatic core_reset_end();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    randomize_lanes();
    cycles(12);
    monitor = 1'b1;
    cycles(8);
    axi_rst_n = 1'b1;
    cycles(4);
    core_rst_n = 1'b1;
    cycles(8);
    $display("lanes     first UI on %s edges (r rising, f falling), lanes 0 to 7", slip_text());
  endtask

  // The streams restart 8 snapshots before a marker so that alignment
  // follows RUN quickly. Profile 0 then lies mostly in the past.
  function automatic void retime_link();
    link_start_fs = now_fs() + (8 - 32 * longint'(link_gates)) * snapshot_fs;
    for (int lane = 0; lane < 8; lane++)
      lane_epoch[lane]++;
    u_receiver.forget_captures();
  endfunction

  task automatic program_case(input int integration, input bit run);
    logic [31:0] value;
    write_register(ADDRESS_GATES, 32'(link_gates));
    write_register(ADDRESS_INTEGRATION, 32'(integration));
    write_register(ADDRESS_SHIFTS, case_word(3));
    for (int b = 0; b < 64; b++) begin
      value = case_word(8 + b);
      if (!phase_known[b] || phase_shadow[b] != value[27:0]) begin
        write_register(phase_address(b), value);
        phase_shadow[b] = value[27:0];
        phase_known[b]  = 1'b1;
      end
    end
    for (int lane = 0; lane < 8; lane++)
      for (int x = 0; x < 8; x++) begin
        value = case_word(72 + 8 * lane + x);
        if (coef_shadow[lane][x] != value) begin
          write_register(lane_address(lane, x), value);
          coef_shadow[lane][x] = value;
        end
      end
    u_receiver.integration_length = integration;
    if (run) begin
      retime_link();
      write_register(ADDRESS_CONTROL, 32'h1);
    end
  endtask

  // ==========================================================================
  // Status checks
  // ==========================================================================

  // Live checks of a clean run, made while waiting
  task automatic check_live_status();
    logic [31:0] status;
    logic [31:0] count;
    int          sent;
    longint      since_dump;
    read_status(status);
    if (status[19:16] & 4'b1101)
      fail($sformatf("STATUS 0x%08h has a sticky error bit in a clean run", status));
    if (u_receiver.gates_received > gates_at_reset) begin
      if (status[7:0] != 8'hFF || !status[STATUS_ALIGNED])
        fail($sformatf("STATUS 0x%08h is not locked and aligned while gates flow", status));
    end
    if (u_receiver.dump_open && u_receiver.dump_next < u_receiver.dump_length() - 100
        && !status[STATUS_DUMP_ACTIVE])
      fail($sformatf("STATUS 0x%08h shows no dump while one is being received", status));
    since_dump = now_fs() - u_receiver.last_dump_end_fs;
    if (!u_receiver.dump_open && u_receiver.last_dump_end_fs > 0 && since_dump > 300 * core_period_fs
        && since_dump < 1500 * core_period_fs && status[STATUS_DUMP_ACTIVE])
      fail($sformatf("STATUS 0x%08h shows a dump right after the last one ended", status));
    read_register(ADDRESS_GATE_COUNT, count);
    sent = u_receiver.gates_received - gates_at_reset;
    if (int'(count) != sent && int'(count) != sent + 1)
      fail($sformatf("GATE_COUNT is %0d, %0d gate packets were received", count, sent));
  endtask

  task automatic check_final_status(input bit saturated);
    logic [31:0] status;
    read_status(status);
    if (status[7:0] != 8'hFF || !status[STATUS_ALIGNED])
      fail($sformatf("STATUS 0x%08h is not locked and aligned at the end", status));
    if (status[STATUS_ALIGN_LOST] || status[STATUS_EB_ERROR] || status[STATUS_PROFILE_ERROR])
      fail($sformatf("STATUS 0x%08h has a sticky error bit at the end of a clean run", status));
    check_saturation_and_dumps(status, saturated, 1'b1);
  endtask

  // LAG_SATURATED against the lag products, and DUMP_COUNT against the dumps
  // received, with one more allowed while a dump may still be on the link
  task automatic check_saturation_and_dumps(input logic [31:0] status, input bit saturated,
                                            input bit dump_in_flight);
    logic [31:0] count;
    int          done;
    if (status[STATUS_LAG_SATURATED] != saturated)
      fail($sformatf("STATUS.LAG_SATURATED is %0d, the lag products give %0d", status[STATUS_LAG_SATURATED],
                     saturated));
    read_register(ADDRESS_DUMP_COUNT, count);
    done = u_receiver.dumps_checked - dumps_at_reset;
    if (int'(count) != done && !(dump_in_flight && int'(count) == done + 1))
      fail($sformatf("DUMP_COUNT is %0d, %0d dumps were received", count, done));
  endtask

  // After RUN was cleared in a clean run: no alignment, no sticky error bit,
  // since clearing RUN does not set ALIGN_LOST, and every dump counted
  task automatic check_stopped_status(input bit saturated);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_ALIGNED])
      fail($sformatf("STATUS 0x%08h is aligned after RUN was cleared", status));
    if (status[STATUS_ALIGN_LOST] || status[STATUS_EB_ERROR] || status[STATUS_PROFILE_ERROR])
      fail($sformatf("STATUS 0x%08h has a sticky error bit after RUN was cleared in a clean run", status));
    check_saturation_and_dumps(status, saturated, 1'b0);
  endtask

  // Every alignment loss in the disturbed runs is an align_lost case, which
  // abandons a gate without PROFILE_ERROR.
  task automatic check_realigned_status();
    logic [31:0] status;
    read_status(status);
    if (status[7:0] != 8'hFF || !status[STATUS_ALIGNED] || status[STATUS_PROFILE_ERROR])
      fail($sformatf("STATUS 0x%08h at the end: expected all lanes locked, ALIGNED and no PROFILE_ERROR",
                     status));
  endtask

  task automatic expect_status_bit(input int bit_index, input bit value, input string name);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] != value)
      fail($sformatf("STATUS.%s is %0d, expected %0d (STATUS 0x%08h)", name, status[bit_index], value,
                     status));
  endtask

  task automatic pulse_link_reset(input int lane, input int hold_cycles);
    write_register(ADDRESS_CONTROL, 32'h1 | (32'h100 << lane));
    cycles(hold_cycles);
    write_register(ADDRESS_CONTROL, 32'h1);
  endtask

  task automatic wait_aligned(input int profiles, input string what);
    logic [31:0] status;
    longint      deadline;
    deadline = now_fs() + longint'(profiles) * profile_fs();
    do begin
      check_deadline(deadline, what);
      cycles(32);
      read_status(status);
    end while (!status[STATUS_ALIGNED]);
  endtask

  // LANE_STATUS is read 34 times, 38 cycles apart. Reads start on axi_clk,
  // and 19 and 34 share no factor, so the reads sample each even core cycle
  // of a snapshot once.
  task automatic check_occupancy(input int lane, input int lowest, input int highest);
    logic [31:0] data;
    longint      start_fs;
    longint      target_fs;
    int          occupancy;
    int          seen_low;
    int          seen_high;
    seen_low  = 64;
    seen_high = -1;
    start_fs  = now_fs();
    for (int read = 0; read < 34; read++) begin
      target_fs = start_fs + longint'(read) * 38 * core_period_fs;
      if (now_fs() > target_fs) begin
        fail("a LANE_STATUS read took longer than the 38 cycles between reads");
        return;
      end
      #(real'(target_fs - now_fs()) * 1.0e-6);
      read_register(lane_address(lane, 8), data);
      occupancy = int'(data[13:8]);
      if (occupancy < seen_low)  seen_low  = occupancy;
      if (occupancy > seen_high) seen_high = occupancy;
      if (occupancy < lowest || occupancy > highest)
        fail($sformatf("LANE_STATUS of lane %0d is 0x%08h, occupancy %0d outside %0d to %0d", lane, data,
                       occupancy, lowest, highest));
    end
    $display("occupancy lane %0d holds %0d to %0d rows over 34 reads", lane, seen_low, seen_high);
    if (seen_low != lowest || seen_high != highest)
      fail($sformatf("occupancy of lane %0d ranged from %0d to %0d, expected both %0d and %0d", lane, seen_low,
                     seen_high, lowest, highest));
  endtask

  // Waits for the first packet of the first dump after a core reset and
  // compares it with the case file and the lag products
  task automatic check_dump_start(input int words, input int profiles, input string what);
    longint deadline;
    int     difference;
    int     q0;
    deadline = now_fs() + longint'(profiles) * profile_fs();
    while (!u_receiver.dump_open || u_receiver.dump_next < words) begin
      if (u_receiver.dumps_checked > dumps_at_reset) begin
        fail($sformatf("%s ended before its first packet was compared", what));
        return;
      end
      check_deadline(deadline, what);
      cycles(16);
    end
    if (u_receiver.dump_integration != 0)
      fail($sformatf("the first dump after a core reset is integration %0d", u_receiver.dump_integration));
    difference = u_receiver.dump_prefix_difference(u_receiver.first_profile);
    if (difference >= 0)
      fail($sformatf("%s: %s is 0x%08h, the lag products give 0x%08h", what,
                     u_receiver.dump_index_text(difference), u_receiver.dump_words[difference],
                     u_receiver.own_words[difference]));
    q0 = u_receiver.profile_q[u_receiver.first_profile];
    difference = u_receiver.dump_prefix_file_difference(q0);
    if (difference >= 0)
      fail($sformatf("%s: %s is 0x%08h, the case file has 0x%08h", what,
                     u_receiver.dump_index_text(difference), u_receiver.dump_words[difference],
                     u_receiver.expected_dump_word(q0, difference)));
    $display("dump      words 0 to %0d of integration 0 match the case file (q0 %0d) and the lag products",
             u_receiver.dump_next - 1, q0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  // Sustained traffic from the first profile until the first integration
  // has been dumped, with the dump packets between the gate packets
  task automatic run_workload();
    real snapshot_cycles;
    start_case("tests/cases/workload.hex");
    power_on();
    program_case(int'(case_word(2)), 1'b1);
    poll_status = 1'b1;
    wait_dumps(1, 14, "the first dump");
    poll_status = 1'b0;
    check_final_status(u_receiver.lag_saturated);
    if (u_receiver.throughput_last_snapshot > u_receiver.throughput_first_snapshot) begin
      snapshot_cycles = real'(u_receiver.throughput_last_fs - u_receiver.throughput_first_fs)
                      / real'(core_period_fs)
                      / real'(u_receiver.throughput_last_snapshot - u_receiver.throughput_first_snapshot);
      $display("FIGURE snapshot_cycles %0.3f", snapshot_cycles);
    end else begin
      fail("too few gates to measure the snapshot rate");
    end
  endtask

  // --------------------------------------------------------------------------
  // latency_resets
  // --------------------------------------------------------------------------

  // Each core reset takes new phases, offsets and slips, and ends about
  // eight snapshots before a marker so that alignment follows quickly.
  task automatic run_latency_resets();
    string note;
    start_case("tests/cases/basic.hex");
    power_on();
    program_case(int'(case_word(2)), 1'b1);
    wait_new_gates(1, 4, "the first gate");
    $display("reset 0   lanes %s  latency %0d..%0d", slip_text(), u_receiver.reset_latency_min,
             u_receiver.reset_latency_max);
    for (int round = 1; round <= 6; round++) begin
      // while the first dump packet follows the gate packet
      cycles(20 + int'($urandom_range(0, 400)));
      core_reset_begin();
      cycles(20);
      retime_link();
      if (round == 3 || round == 6)
        tight_lanes();
      core_reset_end();
      wait_new_gates(1, 4, $sformatf("a gate after reset %0d", round));
      note = "";
      if (round == 3 || round == 6)
        note = ", link edges within 5 ps of core edges";
      $display("reset %0d   lanes %s  latency %0d..%0d%s", round, slip_text(), u_receiver.reset_latency_min,
               u_receiver.reset_latency_max, note);
    end
    check_realigned_status();
  endtask

  // --------------------------------------------------------------------------
  // r1_early_lane_last
  // --------------------------------------------------------------------------

  // Lanes 3 and 6 arrive 8 UI ahead of the others. Lane 3 is held in its
  // link reset and let go about 4 snapshots before a marker, moved in steps
  // of 1/32 snapshot until it has locked once just in time for the marker
  // and once just too late, so that it locks last, at the marker.
  task automatic run_r1_early_lane_last();
    longint      phase;
    longint      marker;
    longint      release_fs;
    longint      lead;
    bit          caught;
    bit          missed;
    longint      first_close;
    longint      release_snapshot;
    logic [31:0] status;
    longint      deadline;
    start_case("tests/cases/basic.hex");
    u_receiver.disturbed = 1'b1;
    power_on();
    phase = longint'($urandom_range(0, 32'(2 * link_half_fs - 1)));
    for (int lane = 0; lane < 8; lane++) begin
      lane_phase_fs[lane]  = phase;
      lane_offset_fs[lane] = (lane == 3 || lane == 6) ? 0 : 8 * link_half_fs;
      lane_epoch[lane]++;
    end
    program_case(int'(case_word(2)), 1'b0);
    write_register(ADDRESS_CONTROL, 32'h1 | (32'h100 << 3));

    // 4 snapshots plus the link reset's synchronizer and the lane's phase put
    // the edge at about 131/32 to 132/32, so two trials usually suffice
    lead   = 131;
    caught = 1'b0;
    missed = 1'b0;
    for (int trial = 0; trial < 8 && !(caught && missed); trial++) begin
      deadline = now_fs() + 40 * snapshot_fs;
      do begin
        check_deadline(deadline, "the other lanes to lock");
        read_status(status);
      end while (status[7:0] != 8'hF7);
      marker     = next_marker(current_snapshot() + 8);
      release_fs = link_start_fs + marker * snapshot_fs - lead * snapshot_fs / 32;
      if (release_fs > now_fs())
        #(real'(release_fs - now_fs()) * 1.0e-6);
      write_register(ADDRESS_CONTROL, 32'h1);
      release_snapshot = current_snapshot();
      wait_new_gates(1, 4, "alignment with lane 3 released");
      first_close = -1;
      foreach (u_receiver.gate_close_log[i])
        if (first_close < 0 && u_receiver.gate_close_log[i] > release_snapshot)
          first_close = u_receiver.gate_close_log[i];
      $display("trial %0d   lane 3 released %0d/32 snapshots before marker %0d, aligned at marker %0d", trial,
               lead, marker, first_close - 32 * link_gates + 1);
      if (first_close - 32 * link_gates + 1 == marker) begin
        caught = 1'b1;
        if (!missed)
          lead--;
      end else begin
        missed = 1'b1;
        if (!caught)
          lead++;
      end
      // lane 3 back into its link reset for the next trial; after the last
      // trial the alignment that it found stays
      if (!(caught && missed) && trial < 7)
        write_register(ADDRESS_CONTROL, 32'h1 | (32'h100 << 3));
    end
    if (!(caught && missed))
      $display("note      lane 3 locked on the same side of the marker in every trial");

    // Lane 6 relocks 72 UI ahead of the others, so it holds its next row at
    // every release and must show one or two rows while aligned
    lane_offset_fs[6] = -64 * link_half_fs;
    lane_epoch[6]++;
    pulse_link_reset(6, 40);
    wait_new_gates(1, 4, "alignment after lane 6 relocked a snapshot ahead");
    expect_status_bit(STATUS_ALIGN_LOST, 1'b1, "ALIGN_LOST");
    check_realigned_status();
    check_occupancy(6, 1, 2);

    // Every link moves one core cycle later and RUN starts a new alignment.
    // Its releases fall on the other axi_clk parity, so the second reads see
    // the odd core cycles of the snapshot.
    write_register(ADDRESS_STATUS, 32'h0001_0000);
    write_register(ADDRESS_CONTROL, 32'h0);
    link_start_fs += core_period_fs;
    for (int lane = 0; lane < 8; lane++) begin
      lane_phase_fs[lane] += core_period_fs;
      lane_epoch[lane]++;
    end
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_aligned(2, "alignment after RUN was set again");
    expect_status_bit(STATUS_ALIGN_LOST, 1'b0, "ALIGN_LOST after RUN was cleared");
    check_occupancy(6, 1, 2);
    check_realigned_status();
  endtask

  // --------------------------------------------------------------------------
  // r3_link_stop
  // --------------------------------------------------------------------------

  task automatic run_r3_link_stop();
    int          lane;
    longint      stop_snapshot;
    longint      resumed;
    longint      gap_marker;
    longint      next;
    longint      deadline;
    bit          unlocked;
    logic [31:0] status;
    start_case("tests/cases/basic.hex");
    u_receiver.disturbed = 1'b1;
    power_on();
    program_case(int'(case_word(2)), 1'b1);
    wait_aligned(2, "the first alignment");

    // Stops the clock inside the last snapshot of the first gate of the
    // alignment, 12 to 50 ns after its nominal start, so that the lane stays
    // locked but shows no row at the gate's last release. Lanes start up to
    // 8.1 ns late.
    lane          = 3;
    stop_snapshot = current_snapshot() + 5;
    while (stop_snapshot % 32 != 31)
      stop_snapshot++;
    wait_snapshot(stop_snapshot);
    #(12.0 + real'($urandom_range(0, 38000)) * 1.0e-3);
    lane_stop[lane] = 1'b1;
    $display("stop      rx_fclk_%0d stopped in snapshot %0d, the last of a gate, for 31 snapshots", lane,
             stop_snapshot);

    wait_snapshot(stop_snapshot + 5);
    read_status(status);
    if (status[lane] || status[STATUS_ALIGNED] || !status[STATUS_ALIGN_LOST])
      fail($sformatf("STATUS 0x%08h with rx_fclk_%0d stopped: expected lane unlocked, not aligned, ALIGN_LOST",
                     status, lane));
    wait_snapshot(stop_snapshot + 31);
    lane_stop[lane] = 1'b0;
    resumed = current_snapshot();
    wait_aligned(4, "realignment after the link clock resumed");
    write_register(ADDRESS_STATUS, 32'h000F_0000);

    // rx_fclk_0 then loses 64 UI inside the next marker snapshot, after the
    // frame has marked it, while data and frame keep their schedule. The row
    // pointer rests for two snapshot periods and link_locked must be low for
    // about the last 34 cycles of them, so STATUS is read back to back.
    gap_marker = next_marker(current_snapshot() + 2);
    lane_gap_snapshot[0] = gap_marker;
    lane_gap_ui[0]       = int'($urandom_range(20, 56));
    lane_gap_length[0]   = 64;
    $display("gap       rx_fclk_0 loses 64 UI from UI %0d of marker %0d", lane_gap_ui[0], gap_marker);
    wait_snapshot(gap_marker);
    unlocked = 1'b0;
    while (current_snapshot() < gap_marker + 3) begin
      read_status(status);
      if (!status[0])
        unlocked = 1'b1;
    end
    if (!unlocked)
      fail("STATUS showed lane 0 locked throughout the 64 UI gap of rx_fclk_0");
    if (!status[STATUS_ALIGN_LOST] || status[STATUS_PROFILE_ERROR])
      fail($sformatf("STATUS 0x%08h after the gap: expected ALIGN_LOST and no PROFILE_ERROR", status));

    // no alignment on the mixed row, and the alignment back at the next
    // marker
    next = gap_marker + 32 * link_gates;
    wait_snapshot(next - 1);
    read_status(status);
    if (status[STATUS_ALIGNED])
      fail($sformatf("STATUS 0x%08h: aligned before marker %0d", status, next));
    wait_snapshot(next + 2);
    read_status(status);
    if (status[7:0] != 8'hFF || !status[STATUS_ALIGNED])
      fail($sformatf("STATUS 0x%08h after marker %0d: expected all lanes locked and ALIGNED", status, next));
    if (u_receiver.header_close_snapshot == next - 1)
      fail($sformatf("a gate closing at snapshot %0d was sent from the row of the gap", next - 1));

    deadline = now_fs() + 2 * profile_fs();
    while (u_receiver.gates_closed_after(resumed + 31) == 0) begin
      check_deadline(deadline, "a gate after the link clock resumed");
      cycles(32);
    end
    check_realigned_status();
  endtask

  // --------------------------------------------------------------------------
  // r4_saturation
  // --------------------------------------------------------------------------

  task automatic run_r4_saturation();
    start_case("tests/cases/saturate.hex");
    power_on();
    program_case(int'(case_word(2)), 1'b1);
    check_dump_start(8, 4, "the saturating dump");
    if (!u_receiver.lag_saturated)
      fail("the lag products of the full-scale tone did not saturate");
    expect_status_bit(STATUS_LAG_SATURATED, 1'b1, "LAG_SATURATED");

    write_register(ADDRESS_CONTROL, 32'h0);
    core_reset_begin();
    cycles(20);
    core_reset_end();
    cycles(8);
    expect_status_bit(STATUS_LAG_SATURATED, 1'b0, "LAG_SATURATED after a core reset");
    start_case("tests/cases/long_integration.hex");
    u_receiver.lag_saturated = 1'b0;
    program_case(int'(case_word(2)), 1'b1);
    check_dump_start(8, 12, "the long integration's dump");
    if (u_receiver.lag_saturated)
      fail("the lag products of the longest integration saturated");
    expect_status_bit(STATUS_LAG_SATURATED, 1'b0, "LAG_SATURATED");
  endtask

  // --------------------------------------------------------------------------
  // r6_r7_back_to_back
  // --------------------------------------------------------------------------

  // SHIFTS written `count` times into the gate packet whose header has just
  // been seen, alternating between `base` and `other`, one write every 8 beam
  // words from word 7 on and each at another cycle of its word
  task automatic write_shifts_in_packet(input int count, input logic [31:0] base, input logic [31:0] other,
                                        inout logic [31:0] value, inout int step, inout int landed);
    longint header_cycle;
    header_cycle = cycle_at(u_receiver.packet_fs);
    for (int write = 0; write < count; write++) begin
      wait_cycle(header_cycle + 16 * (7 + 8 * write) + step % 16);
      step++;
      value = value == base ? other : base;
      write_register(ADDRESS_SHIFTS, value);
      if (u_receiver.in_packet && u_receiver.packet_words[0][31:28] == 4'hA)
        landed++;
    end
  endtask

  // The first dump goes out between gate packets while profiles pass, which
  // must not count towards the next integration. Once the second dump has
  // begun, RUN is cleared: the alignment ends without ALIGN_LOST and the rest
  // of the dump goes out at the full link rate.
  //
  // SHIFTS is written in every gate packet from the first dump on, between
  // the case's value and 0x0002_0909. The first four packets take seven
  // writes each, so the packets alternate between OUT_SHIFT 7 and 9 and each
  // must fit one of them. Their gates lie between the two integrations. Every
  // later packet takes six writes and ends on the case's value, so the second
  // integration's gate must still give the case file's words and lag products.
  task automatic run_r6_r7_back_to_back();
    localparam logic [31:0] SHIFTS_OTHER = 32'h0002_0909;
    localparam int          ALTERNATING  = 4;
    logic [31:0] shifts_case;
    logic [31:0] value;
    longint      deadline;
    int          case_shift;
    int          headers;
    int          received;
    int          packets;
    int          count;
    int          writes;
    int          landed;
    int          step;
    start_case("tests/cases/basic.hex");
    shifts_case = case_word(3);
    case_shift  = int'(shifts_case[4:0]);
    power_on();
    program_case(1, 1'b1);
    poll_status = 1'b1;
    wait_dump_begun(4, "the first dump");

    // SHIFTS writes in the gate packets until the second dump begins
    u_receiver.add_shift_choice(case_shift, int'(shifts_case[19:16]));
    u_receiver.add_shift_choice(9, 2);
    value    = shifts_case;
    packets  = 0;
    writes   = 0;
    landed   = 0;
    step     = 0;
    headers  = u_receiver.gate_headers_seen;
    deadline = now_fs() + 14 * profile_fs();
    while (u_receiver.dumps_checked == 0 || !u_receiver.dump_open) begin
      if (u_receiver.dumps_checked > 1) begin
        fail("the second dump ended before the bench saw it begin");
        finish_run();
      end
      if (u_receiver.gate_headers_seen == headers) begin
        check_deadline(deadline, "the second dump");
        @(negedge core_clk);
        continue;
      end
      headers  = u_receiver.gate_headers_seen;
      received = u_receiver.gates_received;
      count    = packets < ALTERNATING ? 7 : 6;
      write_shifts_in_packet(count, shifts_case, SHIFTS_OTHER, value, step, landed);
      writes += count;
      packets++;

      // back to whole-packet comparison once the last alternating packet is in
      if (packets == ALTERNATING) begin
        while (u_receiver.gates_received == received) begin
          check_deadline(deadline, "the last gate packet at either OUT_SHIFT");
          @(negedge core_clk);
        end
        u_receiver.clear_shift_choices();
      end
    end
    poll_status = 1'b0;
    $display("shifts    %0d writes in %0d gate packets; packets at OUT_SHIFT %0d: %0d, at 9: %0d", writes,
             packets, case_shift, u_receiver.shifted_packets[case_shift], u_receiver.shifted_packets[9]);
    if (landed != writes)
      fail($sformatf("%0d of %0d SHIFTS writes fell inside a gate packet", landed, writes));
    if (packets <= ALTERNATING)
      fail($sformatf("only %0d gate packets passed between the dumps", packets));
    if (u_receiver.shifted_packets[case_shift] == 0 || u_receiver.shifted_packets[9] == 0)
      fail($sformatf("gate packets were not formatted wholly at both OUT_SHIFT %0d and 9", case_shift));

    check_final_status(u_receiver.lag_saturated);
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_dumps(1, 8, "the rest of the second dump after RUN was cleared");
    check_stopped_status(u_receiver.lag_saturated);
    if (u_receiver.file_dumps != 2)
      fail($sformatf("%0d of the 2 dumps were compared with the case file", u_receiver.file_dumps));
  endtask

  // --------------------------------------------------------------------------
  // r8_lane_reset_restart
  // --------------------------------------------------------------------------

  // Moves the streams on by whole snapshots, so that the next marker is 7 to
  // 8 snapshots away, and one core cycle later when asked. Every capture then
  // keeps its phase against core_clk or moves by exactly one cycle.
  function automatic void move_link(input bit one_cycle);
    longint snapshots;
    snapshots = (current_snapshot() + 8) % (32 * longint'(link_gates));
    link_start_fs += snapshots * snapshot_fs;
    if (one_cycle)
      link_start_fs += core_period_fs;
    for (int lane = 0; lane < 8; lane++) begin
      if (one_cycle)
        lane_phase_fs[lane] += core_period_fs;
      lane_epoch[lane]++;
    end
    u_receiver.forget_captures();
  endfunction

  // Core cycle of the latest lane's capture of a snapshot's last UI
  function automatic longint capture_cycle(input longint snapshot);
    return cycle_at(u_receiver.snapshot_fs(snapshot));
  endfunction

  // Resets one lane by a CONTROL write that starts `offset` cycles after the
  // capture cycle of the last snapshot of the alignment's first gate. Every
  // capture is 68 cycles after the one before, so that cycle is known two
  // snapshots ahead.
  task automatic reset_at_release(input int lane, input int offset, output bit sent);
    longint marker;
    longint last_snapshot;
    longint capture;
    longint deadline;
    int     headers;
    wait_aligned(2, "alignment before a link reset at a release");
    marker        = current_snapshot() - current_snapshot() % (32 * link_gates);
    last_snapshot = marker + 31;
    wait_snapshot(last_snapshot - 1);
    deadline = now_fs() + snapshot_fs;
    while (u_receiver.snapshot_fs(last_snapshot - 2) < 0) begin
      check_deadline(deadline, $sformatf("the capture of snapshot %0d", last_snapshot - 2));
      @(negedge core_clk);
    end
    capture = capture_cycle(last_snapshot - 2) + 2 * 68;

    headers = u_receiver.gate_headers_seen;
    write_register_at(capture + offset, ADDRESS_CONTROL, 32'h1 | (32'h100 << lane));
    cycles(int'($urandom_range(2, 40)));
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_cycle(capture + LATENCY_LIMIT + 8);
    sent = u_receiver.gate_headers_seen > headers && u_receiver.header_close_snapshot == last_snapshot;
    $display("release   link reset of lane %0d from %3d cycles after the capture of snapshot %0d: gate %s", lane,
             offset, last_snapshot, sent ? "sent" : "not sent");
    expect_status_bit(STATUS_ALIGN_LOST, 1'b1, "ALIGN_LOST after a link reset at a release");
    write_register(ADDRESS_STATUS, 32'h0001_0000);
  endtask

  // The link reset lands early in gate n while gate n-1 is on the link, once
  // for each gate slot of the profile.
  //
  // A link reset then lands at the release of the last snapshot of the first
  // gate of an alignment. The release follows that snapshot's capture by a
  // fixed number of cycles, so the gate is abandoned if the write starts
  // early enough and sent otherwise. A binary search with lane 4 over the
  // write's offset from the capture finds the first offset at which the gate
  // is sent. Lane 4 is then reset one and two cycles after that offset, and
  // lane 0 one cycle before it and at it, where it must behave as lane 4.
  // Every trial takes a new alignment, and a gate that is sent must be right.
  // A write starts only on an axi_clk edge, so the streams move by one core
  // cycle when the next offset needs the other parity.
  task automatic run_r8_lane_reset_restart();
    localparam int SEARCH_LOW  = -2;
    localparam int SEARCH_HIGH = 6;
    int     lane;
    int     headers;
    int     received;
    int     drained_gate;
    longint deadline;
    int     low;
    int     high;
    int     offset;
    int     parity;
    bit     sent;
    bit     tried;
    int     plan_lane   [4];
    int     plan_offset [4];
    int     trial_lane   [$];
    int     trial_offset [$];
    bit     trial_sent   [$];
    start_case("tests/cases/two_gates.hex");
    u_receiver.disturbed = 1'b1;
    power_on();
    program_case(int'(case_word(2)), 1'b1);

    // trial 0 takes the first gate packet of the alignment
    for (int trial = 0; trial < link_gates; trial++) begin
      lane     = int'($urandom_range(0, 7));
      deadline = now_fs() + 3 * profile_fs();
      do begin
        headers = u_receiver.gate_headers_seen;
        while (u_receiver.gate_headers_seen == headers) begin
          check_deadline(deadline, "a gate packet");
          @(negedge core_clk);
        end
        received = u_receiver.gates_received;
        cycles(18);
        drained_gate = int'(u_receiver.packet_words[0][12:8]);
      end while (drained_gate != trial);
      pulse_link_reset(lane, 10);
      $display("trial %0d   link reset of lane %0d while gate %0d drains", trial, lane, drained_gate);
      while (u_receiver.gates_received == received) begin
        check_deadline(deadline, "the draining gate packet");
        cycles(16);
      end
      wait_new_gates(1, 4, "realignment after the link reset");
    end
    expect_status_bit(STATUS_ALIGN_LOST, 1'b1, "ALIGN_LOST");
    check_realigned_status();

    // link reset at the release: RUN is cleared for the first move of the
    // streams, and later trials move them while the lane relocks
    write_register(ADDRESS_CONTROL, 32'h0);
    write_register(ADDRESS_STATUS, 32'h0001_0000);
    if (u_receiver.snapshot_fs(current_snapshot() - 2) < 0) begin
      fail($sformatf("snapshot %0d was not captured on every lane", current_snapshot() - 2));
      finish_run();
    end
    parity = int'(capture_cycle(current_snapshot() - 2) % 2);
    low    = SEARCH_LOW;
    high   = SEARCH_HIGH;
    forever begin
      if (high - low > 1) begin
        lane   = 4;
        offset = low + (high - low) / 2;
      end else begin
        plan_lane   = '{4, 4, 0, 0};
        plan_offset = '{high + 1, high + 2, high - 1, high};
        lane        = -1;
        for (int i = 0; i < 4 && lane < 0; i++) begin
          tried = 1'b0;
          foreach (trial_offset[j])
            if (trial_offset[j] == plan_offset[i] && trial_lane[j] == plan_lane[i])
              tried = 1'b1;
          if (!tried) begin
            lane   = plan_lane[i];
            offset = plan_offset[i];
          end
        end
        if (lane < 0)
          break;
      end

      // the write starts on an odd core cycle
      if ((parity + offset) % 2 == 0) begin
        move_link(1'b1);
        parity = 1 - parity;
      end else begin
        move_link(1'b0);
      end
      if (trial_lane.size() == 0)
        write_register(ADDRESS_CONTROL, 32'h1);
      reset_at_release(lane, offset, sent);
      trial_lane.push_back(lane);
      trial_offset.push_back(offset);
      trial_sent.push_back(sent);
      if (high - low > 1) begin
        if (sent)
          high = offset;
        else
          low = offset;
      end
    end
    foreach (trial_offset[i])
      if (trial_sent[i] != (trial_offset[i] >= high))
        fail($sformatf("the gate was %s with lane %0d reset from %0d cycles after the capture, the first offset that keeps it is %0d",
                       trial_sent[i] ? "sent" : "not sent", trial_lane[i], trial_offset[i], high));
    move_link(1'b0);
    wait_new_gates(1, 4, "alignment after the last link reset at a release");
    check_realigned_status();
  endtask

  // --------------------------------------------------------------------------
  // registers
  // --------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] count;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [11:0] address;
    int          sent;
    string       edge_name;
    start_case("tests/cases/basic.hex");
    u_receiver.disturbed = 1'b1;
    power_on();

    // identification and reset values
    check_register(ADDRESS_ID, ID_VALUE);
    check_register(ADDRESS_CONTROL, 32'h0);
    check_register(ADDRESS_GATES, 32'd32);
    check_register(ADDRESS_INTEGRATION, 32'd1);
    check_register(ADDRESS_SHIFTS, 32'h0);
    check_register(ADDRESS_GATE_COUNT, 32'h0);
    check_register(ADDRESS_DUMP_COUNT, 32'h0);
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FF00);

    // reserved addresses
    foreach (RESERVED_ADDRESSES[i]) begin
      address = RESERVED_ADDRESSES[i];
      write_register(address, 32'hFFFF_FFFF);
      check_register(address, 32'h0);
    end
    check_register(ADDRESS_ID, ID_VALUE);

    // field rules
    write_register(ADDRESS_GATES, 32'd0);
    check_register(ADDRESS_GATES, 32'd1);
    write_register(ADDRESS_GATES, 32'd33);
    check_register(ADDRESS_GATES, 32'd32);
    write_register(ADDRESS_GATES, 32'd40);
    check_register(ADDRESS_GATES, 32'd32);
    write_register(ADDRESS_GATES, 32'd7);
    check_register(ADDRESS_GATES, 32'd7);
    write_register(ADDRESS_GATES | 12'h3, 32'd5);
    check_register(ADDRESS_GATES, 32'd5);
    write_register(ADDRESS_INTEGRATION, 32'd0);
    check_register(ADDRESS_INTEGRATION, 32'd1);
    write_register(ADDRESS_INTEGRATION, 32'h0001_2345);
    check_register(ADDRESS_INTEGRATION, 32'h0000_2345);
    write_register(ADDRESS_SHIFTS, 32'hFFFF_FFFF);
    check_register(ADDRESS_SHIFTS, 32'h000F_1F1F);
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    check_register(ADDRESS_CONTROL, 32'h0000_FF00);
    write_register(ADDRESS_CONTROL, 32'h0);

    // write and read of one address in the same cycle: the write goes first
    u_axi.write_and_read(ADDRESS_GATES, 32'd9, ADDRESS_GATES, write_response, data, read_response);
    if (write_response != OKAY || read_response != OKAY || data != 32'd9)
      fail($sformatf("GATES write and read together: responses %0d %0d, read 0x%08h, expected 9",
                     write_response, read_response, data));
    u_axi.write_and_read(lane_address(2, 7), 32'h0ABC_1234, lane_address(2, 7), write_response, data,
                         read_response);
    coef_shadow[2][7] = 32'h0ABC_1234;
    if (write_response != OKAY || read_response != OKAY || data != 32'h0ABC_1234)
      fail($sformatf("COEF write and read together: responses %0d %0d, read 0x%08h, expected 0x0abc1234",
                     write_response, read_response, data));
    u_axi.write_and_read(phase_address(9), 32'h0123_4567, phase_address(9), write_response, data,
                         read_response);
    phase_shadow[9] = 28'h123_4567;
    phase_known[9]  = 1'b1;
    if (write_response != OKAY || read_response != OKAY || data != 32'h0123_4567)
      fail($sformatf("PHASE write and read together: responses %0d %0d, read 0x%08h, expected 0x01234567",
                     write_response, read_response, data));

    // write address and data apart, in either order
    u_axi.write_split(ADDRESS_SHIFTS, 32'h0002_0707, 0, 3, write_response);
    if (write_response != OKAY)
      fail("SHIFTS write with late data was not OKAY");
    check_register(ADDRESS_SHIFTS, 32'h0002_0707);
    u_axi.write_split(ADDRESS_INTEGRATION, 32'd3, 4, 0, write_response);
    if (write_response != OKAY)
      fail("INTEGRATION write with late address was not OKAY");
    check_register(ADDRESS_INTEGRATION, 32'd3);

    // one lane's coefficient
    write_register(lane_address(5, 3), 32'h1234_5678);
    coef_shadow[5][3] = 32'h1234_5678;
    for (int lane = 0; lane < 8; lane++)
      for (int x = 0; x < 8; x++)
        check_register(lane_address(lane, x), coef_shadow[lane][x]);
    for (int r = 9; r < 16; r++) begin
      write_register(lane_address(1, r), 32'hFFFF_FFFF);
      check_register(lane_address(1, r), 32'h0);
    end

    // a core reset alone returns coefficients to unity and keeps the rest
    core_reset_begin();
    cycles(20);
    core_reset_end();
    cycles(10);
    check_register(lane_address(5, 3), UNITY_COEF);
    check_register(lane_address(2, 7), UNITY_COEF);
    check_register(ADDRESS_INTEGRATION, 32'd3);
    check_register(ADDRESS_SHIFTS, 32'h0002_0707);
    check_register(phase_address(9), 32'h0123_4567);

    // traffic: the checks start once aligned, so that the phase write below
    // lands in the first gate and the second gate is the first negated one
    program_case(int'(case_word(2)), 1'b1);
    wait_aligned(2, "the first alignment");
    read_status(status);
    if (status[7:0] != 8'hFF || !status[STATUS_ALIGNED] || status[19:16] != 0)
      fail($sformatf("STATUS 0x%08h while aligned", status));
    for (int lane = 0; lane < 8; lane++) begin
      read_register(lane_address(lane, 8), data);
      if (!data[0] || data[2] || data[13:8] > 3 || data[31:14] != 0 || data[7:3] != 0)
        fail($sformatf("LANE_STATUS of lane %0d is 0x%08h while aligned", lane, data));
      if (data[1] != !lane_rising[lane]) begin
        if (lane_rising[lane])
          edge_name = "rising";
        else
          edge_name = "falling";
        fail($sformatf("LANE_STATUS.slip of lane %0d is %0d, its snapshots start on %s edges", lane,
                       data[1], edge_name));
      end
    end

    // coefficient rewrite and phase reads during traffic
    write_register(lane_address(4, 1), UNITY_COEF);
    check_register(lane_address(4, 1), UNITY_COEF);
    check_register(phase_address(0), {4'h0, phase_shadow[0]});
    check_register(phase_address(63), {4'h0, phase_shadow[63]});

    // phase write during traffic: beam 10 turned by 180 degrees, then back
    u_receiver.begin_rule_change(10, RULE_NEGATED);
    write_register(phase_address(10), MINUS_PHASE);
    u_receiver.end_rule_change(10);
    phase_shadow[10] = MINUS_PHASE[27:0];
    check_register(phase_address(10), MINUS_PHASE);
    wait_new_gates(1, 4, "a gate with beam 10 negated");
    u_receiver.begin_rule_change(10, RULE_EXACT);
    write_register(phase_address(10), case_word(8 + 10));
    u_receiver.end_rule_change(10);
    phase_shadow[10] = case_word(8 + 10) & 32'h0FFF_FFFF;

    read_register(ADDRESS_GATE_COUNT, count);
    sent = u_receiver.gates_received - gates_at_reset;
    if (int'(count) != sent && int'(count) != sent + 1)
      fail($sformatf("GATE_COUNT is %0d, %0d gate packets were received", count, sent));

    // sticky bits clear on a write of 1 only
    write_register(ADDRESS_STATUS, 32'h000F_0000);
    pulse_link_reset(0, 20);
    cycles(400);
    expect_status_bit(STATUS_ALIGN_LOST, 1'b1, "ALIGN_LOST after a link reset");
    write_register(ADDRESS_STATUS, 32'h0);
    expect_status_bit(STATUS_ALIGN_LOST, 1'b1, "ALIGN_LOST after a write of 0");
    write_register(ADDRESS_STATUS, 32'h0001_0000);
    expect_status_bit(STATUS_ALIGN_LOST, 1'b0, "ALIGN_LOST after a write of 1");
    // the first gate after realignment also shows beam 10 restored
    wait_new_gates(1, 4, "realignment after the link reset, with beam 10 restored");
    check_realigned_status();
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------

  localparam int RELOCK_CYCLES = 180;

  // Reads STATUS until every lane has relocked after the reset that ended
  // in `reset_end`. No lane may lock within RELOCK_CYCLES of it, because
  // the aligner needs four frames 64 UI apart, and a lane once locked must
  // stay locked.
  task automatic wait_relocked(input longint reset_end, input string reset_name);
    logic [31:0] status;
    logic [7:0]  seen;
    longint      deadline;
    seen     = '0;
    deadline = now_fs() + 20 * snapshot_fs;
    do begin
      check_deadline(deadline, $sformatf("every lane to relock after %s", reset_name));
      cycles(16);
      read_status(status);
      if (status[7:0] != 8'h00 && core_cycle - reset_end < RELOCK_CYCLES)
        fail($sformatf("STATUS 0x%08h shows locked lanes %0d cycles after %s", status, core_cycle - reset_end,
                       reset_name));
      if ((seen & ~status[7:0]) != 0)
        fail($sformatf("STATUS 0x%08h after %s: a lane unlocked again after relocking", status, reset_name));
      seen |= status[7:0];
    end while (status[7:0] != 8'hFF);
  endtask

  // Core resets of a quarter cycle between rising edges, of one cycle and
  // of two, each with every lane locked. STATUS reads run back to back from
  // one issued `start` cycles from the cycle in which core_rst_n returns
  // high, and every read answered OKAY must show no lane locked.
  task automatic short_core_reset(input int width, input int start);
    logic [31:0] data;
    logic [1:0]  response;
    longint      reset_end;
    longint      issued;
    string       reset_name;
    case (width)
      0:       reset_name = "a core reset of a quarter cycle";
      1:       reset_name = "a core reset of 1 cycle";
      default: reset_name = $sformatf("a core reset of %0d cycles", width);
    endcase

    // reads start on an axi_clk edge, which is an odd core cycle
    reset_end = core_cycle + 6;
    if ((reset_end + start) % 2 == 0)
      reset_end++;
    gates_at_reset = u_receiver.gates_received;
    dumps_at_reset = u_receiver.dumps_checked;
    fork
      begin
        wait_cycle(reset_end - width);
        core_rst_n = 1'b0;
        if (width == 0)
          #(real'(core_period_fs / 4) * 1.0e-6);
        else
          wait_cycle(reset_end);
        core_rst_n = 1'b1;
      end
      begin
        wait_cycle(reset_end + start - 1);
        while (core_cycle < reset_end + 24) begin
          issued = core_cycle + 1 + core_cycle % 2 - reset_end;
          u_axi.read(ADDRESS_STATUS, data, response);
          if (u_axi.aborted)
            fail($sformatf("a STATUS read after %s was not completed", reset_name));
          else if (response == OKAY && data[7:0] != 8'h00)
            fail($sformatf("STATUS 0x%08h shows locked lanes, read issued at cycle %0d from the end of %s",
                           data, issued, reset_name));
          else if (response != OKAY && (response != SLVERR || data != 0))
            fail($sformatf("STATUS read after %s answered %0d with 0x%08h", reset_name, response, data));
        end
      end
    join
    wait_relocked(reset_end, reset_name);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    longint      deadline;
    int          received;
    int          lane;
    start_case("tests/cases/basic.hex");
    u_receiver.disturbed = 1'b1;
    power_on();
    program_case(int'(case_word(2)), 1'b1);
    wait_new_gates(1, 4, "the first gate");

    // core reset alone, with accesses during it, in the dump packet that
    // follows the first gate packet and early enough for the links to be
    // aligned again at the next marker
    wait_snapshot(current_snapshot() + 1 + longint'($urandom_range(0, 8)));
    core_reset_begin();
    cycles(4);
    check_register(ADDRESS_STATUS, 32'h0, '1, SLVERR);
    check_register(ADDRESS_GATE_COUNT, 32'h0, '1, SLVERR);
    check_register(ADDRESS_DUMP_COUNT, 32'h0, '1, SLVERR);
    check_register(phase_address(3), 32'h0, '1, SLVERR);
    check_register(lane_address(1, 0), 32'h0, '1, SLVERR);
    write_register(lane_address(1, 0), 32'h1111_2222, SLVERR);
    write_register(phase_address(3), 32'h0000_0123, SLVERR);
    write_register(ADDRESS_STATUS, 32'h000F_0000, SLVERR);
    check_register(ADDRESS_GATES, case_word(1));
    check_register(ADDRESS_CONTROL, 32'h1);
    check_register(ADDRESS_ID, ID_VALUE);
    u_axi.align();
    core_rst_n = 1'b1;
    u_axi.read(ADDRESS_STATUS, data, response);
    if (u_axi.aborted || (response != OKAY && response != SLVERR)
        || (response == OKAY && data[19:16] != 0) || (response == SLVERR && data != 0))
      fail($sformatf("STATUS read in the first cycle after a core reset: response %0d, 0x%08h", response,
                     data));
    cycles(10);
    check_register(lane_address(1, 0), UNITY_COEF);
    check_register(phase_address(3), {4'h0, phase_shadow[3]});
    check_register(ADDRESS_GATE_COUNT, 32'h0);
    check_register(ADDRESS_DUMP_COUNT, 32'h0);
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FE00);

    // core reset at each phase of the tx_fclk divider, while the links
    // realign after the core reset alone
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge tx_fclk);
      repeat (phase) @(posedge core_clk);
      #(real'(core_period_fs / 4) * 1.0e-6);
      core_rst_n = 1'b0;
      gates_at_reset = u_receiver.gates_received;
      dumps_at_reset = u_receiver.dumps_checked;
      cycles(6 + phase);
      core_rst_n = 1'b1;
      cycles(30);
    end
    wait_new_gates(1, 4, "alignment after the core reset alone and the divider-phase resets");

    // short core resets, the first STATUS read of each starting from one
    // cycle before the reset ends to two cycles after it
    for (int width = 0; width < 3; width++)
      for (int start = -1; start <= 2; start++)
        short_core_reset(width, start);

    // AXI reset alone with a read in flight, whose response must be dropped.
    // It falls in the gate packet after the short resets, and SHIFTS is
    // written again while the packet drains, which must keep the OUT_SHIFT
    // taken at its beam 0.
    wait_new_header(4, "alignment after the short core resets");
    received = u_receiver.gates_received;
    cycles(16 * 6);
    fork
      begin
        logic [31:0] unused_data;
        logic [1:0]  unused_response;
        u_axi.read(phase_address(5), unused_data, unused_response);
      end
      begin
        wait (s_axi_arvalid);
        wait (!s_axi_arvalid);
        @(negedge core_clk);
        axi_rst_n = 1'b0;
      end
    join
    u_axi.offer_during_reset(6, 0.0);
    u_axi.align();
    axi_rst_n = 1'b1;
    check_register(ADDRESS_GATES, 32'd32);
    check_register(ADDRESS_CONTROL, 32'h0);
    check_register(ADDRESS_INTEGRATION, 32'd1);
    check_register(ADDRESS_SHIFTS, 32'h0);
    write_register(ADDRESS_SHIFTS, case_word(3));
    if (!u_receiver.in_packet || u_receiver.packet_words[0][31:28] != 4'hA)
      fail("the AXI reset and the SHIFTS write after it did not fall in a gate packet");
    deadline = now_fs() + profile_fs();
    while (u_receiver.gates_received == received) begin
      check_deadline(deadline, "the gate packet drained across the AXI reset");
      cycles(16);
    end

    // AXI reset asserted in the low phase of axi_clk, with requests offered
    // before its first edge
    u_axi.align();
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    u_axi.offer_during_reset(8, real'(core_period_fs / 4) * 1.0e-6);
    u_axi.align();
    axi_rst_n = 1'b1;
    check_register(ADDRESS_GATES, 32'd32);
    cycles(300);
    read_status(status);
    if (status[STATUS_ALIGNED] || status[STATUS_ALIGN_LOST])
      fail($sformatf("STATUS 0x%08h after RUN was cleared by the AXI reset", status));
    program_case(int'(case_word(2)), 1'b1);
    wait_new_gates(1, 4, "alignment after the AXI reset");

    // one lane's link reset alone
    lane = int'($urandom_range(0, 7));
    write_register(ADDRESS_CONTROL, 32'h1 | (32'h100 << lane));
    cycles(20);
    write_register(ADDRESS_CONTROL, 32'h1);
    read_register(lane_address(lane, 8), data);
    wait_new_gates(1, 4, $sformatf("alignment after the link reset of lane %0d", lane));
    expect_status_bit(STATUS_ALIGN_LOST, 1'b1, "ALIGN_LOST after a link reset");
  endtask

  // --------------------------------------------------------------------------
  // case2_marker_lockup
  // --------------------------------------------------------------------------

  task automatic run_case2_marker_lockup();
    longint      marker;
    int          lead;
    logic [31:0] status;
    start_case("tests/cases/basic.hex");
    u_receiver.disturbed = 1'b1;
    power_on();
    program_case(int'(case_word(2)), 1'b1);
    // trial 0 falls in the first alignment, whose marker comes 8 snapshots
    // after RUN, trial 1 in traffic
    for (int trial = 0; trial < 2; trial++) begin
      lead   = trial == 0 ? 2 : 5;
      marker = next_marker(current_snapshot() + lead + 2);
      wait_snapshot(marker - lead);
      pulse_link_reset(7, 20);
      $display("trial %0d   link reset of lane 7 %0d snapshots before marker %0d", trial, lead, marker);
      wait_new_gates(1, 5, "alignment after lane 7 missed a marker");
    end

    // A marker frame of 17 UI on lane 5 must cost the lane its lock
    write_register(ADDRESS_STATUS, 32'h0001_0000);
    marker = next_marker(current_snapshot() + 3);
    lane_wide_snapshot[5] = marker;
    lane_wide_ui[5]       = 17;
    $display("trial 2   frame of lane 5 high for 17 UI in marker %0d", marker);
    wait_snapshot(marker + 2);
    read_status(status);
    if (status[5] || status[STATUS_ALIGNED] || !status[STATUS_ALIGN_LOST])
      fail($sformatf("STATUS 0x%08h after a 17 UI marker frame on lane 5: expected lane 5 unlocked, not aligned, ALIGN_LOST",
                     status));
    wait_aligned(2, "alignment after the wide marker frame");
    check_realigned_status();
  endtask

  // --------------------------------------------------------------------------
  // case4_loss_in_last_profile
  // --------------------------------------------------------------------------

  // With one profile per integration, alignment is lost before gate 0 of the
  // integration that follows the first dump closes. That integration must
  // still end and be dumped, and its dump must be all zero, because no gate
  // slot was written in it, although the accumulators still hold the first
  // integration's sums.
  //
  // Neither dump needs gate packets around it. RUN is cleared once the first
  // dump has begun, so it goes out at the full link rate, and set again after
  // it, so that the next integration starts at the first marker of a new
  // alignment. The lane that loses the alignment is then held in its link
  // reset until the second dump has been received: that dump must come out
  // with no further gate and no realignment.
  task automatic run_case4_loss_in_last_profile();
    longint marker;
    bit     empty;
    start_case("tests/cases/basic.hex");
    u_receiver.disturbed = 1'b1;
    power_on();
    program_case(1, 1'b1);
    wait_dump_begun(4, "the first dump");
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_dumps(1, 8, "the first dump after RUN was cleared");

    retime_link();
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_aligned(2, "alignment after the first dump");
    marker = (current_snapshot() / (32 * link_gates)) * (32 * link_gates);
    wait_snapshot(marker + 10);
    write_register(ADDRESS_CONTROL, 32'h1 | (32'h100 << 2));
    $display("loss      link reset of lane 2 at snapshot %0d, inside the integration of marker %0d",
             marker + 10, marker);
    wait_dumps(1, 8, "the dump of the integration cut short, with lane 2 in its link reset");
    empty = 1'b1;
    for (int i = 0; i < u_receiver.dump_length(); i++)
      if (u_receiver.dump_words[i] != 0)
        empty = 1'b0;
    if (!empty)
      fail("the dump of the integration cut before its only gate closed is not all zero");
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_aligned(2, "alignment after lane 2 left its link reset");
    check_realigned_status();
  endtask

  // --------------------------------------------------------------------------
  // dump_nine_gates
  // --------------------------------------------------------------------------

  // Profiles of nine gates of random beams, so the dump order passes gate 8
  // in every beam and lags 1 to 3 are formed from random words. The first
  // dump is compared with the case file and the lag products of profile 0
  // once it has passed beam 0 (80 words or more), and the run ends there,
  // because the whole stream takes 66 gate periods.
  task automatic run_dump_nine_gates();
    start_case("tests/cases/nine_gates.hex");
    if (link_gates != 9) begin
      fail($sformatf("the nine-gate case has %0d gates", link_gates));
      finish_run();
    end
    power_on();
    program_case(int'(case_word(2)), 1'b1);
    check_dump_start(80, 2, "the nine-gate dump");
    if (!u_receiver.profile_gate_mask.exists(u_receiver.first_profile)
        || u_receiver.profile_gate_mask[u_receiver.first_profile] != 32'h1FF)
      fail("profile 0 did not send all nine gates");
  endtask

  // --------------------------------------------------------------------------
  // lane_reader_reset
  // --------------------------------------------------------------------------

  localparam int RELEASE_TO_BIN    = 17;
  localparam int CORE_RESET_PHASE  = 2;
  localparam int CORE_RESET_ROUNDS = 9;
  localparam int KIND_STREAM       = 0;
  localparam int KIND_READY        = 1;
  localparam int KIND_LOCKED       = 2;

  // Settings and expectations of one round, one entry per standalone lane.
  // Edges are counted as core_cycle counts them, and c0 is the edge that
  // first samples the reset.
  bit     standalone_by_link   [STANDALONE_LANES];
  int     standalone_width     [STANDALONE_LANES];
  int     standalone_offset    [STANDALONE_LANES];
  int     standalone_phase     [STANDALONE_LANES];
  longint standalone_c0        [STANDALONE_LANES];
  longint standalone_stream    [STANDALONE_LANES];
  longint standalone_quiet     [STANDALONE_LANES];
  longint standalone_unlocked  [STANDALONE_LANES];
  bit     standalone_relocked  [STANDALONE_LANES];
  longint standalone_relock_at [STANDALONE_LANES];
  bit     standalone_reported  [STANDALONE_LANES][3];
  string  standalone_trial     [STANDALONE_LANES];
  int     standalone_served    = 0;
  int     standalone_ignored   = 0;

  function automatic void standalone_clear(input int lane);
    standalone_stream[lane]    = -1;
    standalone_quiet[lane]     = -1;
    standalone_unlocked[lane]  = -1;
    standalone_relocked[lane]  = 1'b0;
    standalone_relock_at[lane] = 0;
    for (int kind = 0; kind < 3; kind++)
      standalone_reported[lane][kind] = 1'b0;
  endfunction

  function automatic void standalone_fail(input int lane, input int kind, input longint sample_edge,
                                          input string what);
    if (standalone_reported[lane][kind])
      return;
    standalone_reported[lane][kind] = 1'b1;
    if (sample_edge < standalone_c0[lane])
      fail($sformatf("lane %0d, %s: %s at c0-%0d", lane, standalone_trial[lane], what,
                     standalone_c0[lane] - sample_edge));
    else
      fail($sformatf("lane %0d, %s: %s at c0+%0d", lane, standalone_trial[lane], what,
                     sample_edge - standalone_c0[lane]));
  endfunction

  // Port values are taken on the falling edge and judged as the next rising
  // edge samples them.
  task automatic watch_standalone();
    longint sample_edge;
    bit     expected;
    forever begin
      @(negedge core_clk);
      sample_edge = core_cycle + 1;
      for (int lane = 0; lane < STANDALONE_LANES; lane++) begin

        // row_valid only for the 8 bins of a served release
        expected = standalone_stream[lane] >= 0 && sample_edge >= standalone_stream[lane]
                   && sample_edge < standalone_stream[lane] + 8;
        if (standalone_valid[lane] !== expected)
          standalone_fail(lane, KIND_STREAM, sample_edge,
                          expected ? "row_valid low in the row's bins" : "row_valid high");

        // no lock from the first cycle after the reset until the aligner
        // has seen four frames again
        if (standalone_unlocked[lane] >= 0 && sample_edge >= standalone_unlocked[lane]
            && sample_edge < standalone_unlocked[lane] + RELOCK_CYCLES
            && standalone_locked[lane] !== 1'b0)
          standalone_fail(lane, KIND_LOCKED, sample_edge, "link_locked high");

        // empty until a snapshot captured after the relock has been written
        if (standalone_quiet[lane] >= 0 && sample_edge >= standalone_quiet[lane]) begin
          if (!standalone_relocked[lane] && standalone_locked[lane] === 1'b1) begin
            standalone_relocked[lane]  = 1'b1;
            standalone_relock_at[lane] = standalone_captures;
          end
          if (standalone_ready[lane] !== 1'b0) begin
            if (standalone_relocked[lane] && standalone_captures > standalone_relock_at[lane])
              standalone_quiet[lane] = -1;
            else
              standalone_fail(lane, KIND_READY, sample_edge,
                              "row_ready high before the lane relocked and wrote a new row");
          end
        end
      end
    end
  endtask

  task automatic standalone_wait_ready(input string what);
    longint deadline;
    deadline = now_fs() + 12 * snapshot_fs;
    while ((standalone_locked & standalone_ready) != '1) begin
      if (now_fs() > deadline) begin
        fail($sformatf("timed out waiting for %s: link_locked %b, row_ready %b", what, standalone_locked,
                       standalone_ready));
        finish_run();
      end
      @(negedge core_clk);
    end
  endtask

  // One release on every lane, each of which holds a row
  task automatic standalone_release_all(input string what);
    longint release_edge;
    standalone_wait_ready(what);
    release_edge = core_cycle + 2;
    for (int lane = 0; lane < STANDALONE_LANES; lane++) begin
      standalone_clear(lane);
      standalone_c0[lane]     = release_edge;
      standalone_trial[lane]  = $sformatf("release after %s", what);
      standalone_stream[lane] = release_edge + RELEASE_TO_BIN;
    end
    wait_cycle(release_edge - 1);
    standalone_release = '1;
    @(negedge core_clk);
    standalone_release = '0;
    wait_cycle(release_edge + RELEASE_TO_BIN + 10);
    for (int lane = 0; lane < STANDALONE_LANES; lane++)
      standalone_stream[lane] = -1;
    standalone_served += STANDALONE_LANES;
  endtask

  // Waits until every lane is locked with a row in its buffer, and puts c0
  // of each lane at its phase after the capture of the next snapshot's last
  // UI, so that the buffer then holds a second row or is finishing it. The
  // resets and releases are then driven edge by edge, and the round ends
  // after the last stream that a lane may send.
  task automatic standalone_round(input string what);
    longint base;
    longint first;
    longint last;
    longint sample_edge;
    bit     in_reset;
    bit     served;
    standalone_wait_ready(what);
    base  = cycle_at(standalone_capture_fs + snapshot_fs);
    first = base + 200;
    last  = 0;
    for (int lane = 0; lane < STANDALONE_LANES; lane++) begin
      standalone_clear(lane);
      standalone_c0[lane]       = base + standalone_phase[lane];
      standalone_unlocked[lane] = standalone_c0[lane] + 1;
      served = standalone_by_link[lane] && standalone_offset[lane] <= 3;
      if (served)
        standalone_stream[lane] = standalone_c0[lane] + standalone_offset[lane] + RELEASE_TO_BIN;
      if (standalone_by_link[lane])
        standalone_quiet[lane] = standalone_c0[lane] + 6;
      else
        standalone_quiet[lane] = standalone_c0[lane] + 2;
      standalone_trial[lane] = $sformatf("%0d-cycle %s at phase %0d, release at c0+%0d",
                                         standalone_width[lane],
                                         standalone_by_link[lane] ? "link reset" : "core reset",
                                         standalone_phase[lane], standalone_offset[lane]);
      if (served)
        standalone_served++;
      else
        standalone_ignored++;
      if (standalone_c0[lane] - 1 < first)
        first = standalone_c0[lane] - 1;
      if (standalone_c0[lane] + standalone_width[lane] > last)
        last = standalone_c0[lane] + standalone_width[lane];
      if (standalone_c0[lane] + standalone_offset[lane] > last)
        last = standalone_c0[lane] + standalone_offset[lane];
    end

    for (longint cycle = first; cycle <= last; cycle++) begin
      wait_cycle(cycle);
      sample_edge = cycle + 1;
      for (int lane = 0; lane < STANDALONE_LANES; lane++) begin
        in_reset = sample_edge >= standalone_c0[lane]
                   && sample_edge < standalone_c0[lane] + standalone_width[lane];
        if (standalone_by_link[lane])
          standalone_link_reset[lane] = in_reset;
        else
          standalone_rst_n[lane] = !in_reset;
        standalone_release[lane] = sample_edge == standalone_c0[lane] + standalone_offset[lane];
      end
    end

    wait_cycle(last + RELEASE_TO_BIN + 10);
    for (int lane = 0; lane < STANDALONE_LANES; lane++)
      standalone_stream[lane] = -1;
  endtask

  // Every round resets each standalone lane once, while it is locked with
  // rows in its buffer and has had no release for at least two snapshots,
  // and sends it one release near the reset.
  task automatic run_lane_reader_reset();
    string edge_name;
    start_case("tests/cases/basic.hex");
    @(negedge core_clk);
    standalone_on       = 1'b1;
    standalone_phase_fs = longint'($urandom_range(0, 32'(2 * link_half_fs - 1)));
    standalone_epoch++;
    for (int lane = 0; lane < STANDALONE_LANES; lane++)
      standalone_clear(lane);
    cycles(12);
    standalone_rst_n = '1;
    fork
      watch_standalone();
    join_none
    edge_name = "falling";
    if (standalone_rising)
      edge_name = "rising";
    $display("lanes     %0d standalone lanes, first UI on %s edges", STANDALONE_LANES, edge_name);

    standalone_release_all("the first lock");
    cycles(2 * 68);

    // Core resets at phases 2 to 19. These take in the row that reaches
    // row_ready about 9 cycles after the capture, and every position of the
    // link edges against the core edges, which repeats every 17 cycles.
    for (int round = 0; round < CORE_RESET_ROUNDS; round++) begin
      for (int lane = 0; lane < STANDALONE_LANES; lane++) begin
        standalone_by_link[lane] = 1'b0;
        standalone_width[lane]   = 1 + lane % 2;
        standalone_offset[lane]  = 1 + (lane / 2) % 3;
        standalone_phase[lane]   = CORE_RESET_PHASE + 2 * round + lane / 6;
      end
      standalone_round($sformatf("core reset round %0d", round));
    end
    $display("core      resets of 1 and 2 cycles at phases %0d to %0d, releases at c0+1 to c0+3",
             CORE_RESET_PHASE, CORE_RESET_PHASE + 2 * CORE_RESET_ROUNDS - 1);

    // link resets at every phase of a snapshot, in all twelve pairs of
    // width and release
    for (int phase = 0; phase < 68; phase++) begin
      for (int lane = 0; lane < STANDALONE_LANES; lane++) begin
        standalone_by_link[lane] = 1'b1;
        standalone_width[lane]   = 1 + lane % 3;
        standalone_offset[lane]  = 5 + lane / 3;
        standalone_phase[lane]   = phase;
      end
      standalone_round($sformatf("link reset round at phase %0d", phase));
    end
    $display("link      resets of 1 to 3 cycles at phases 0 to 67, releases at c0+5 to c0+8");

    // the last release that is served and the first that is ignored
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < STANDALONE_LANES; lane++) begin
        standalone_by_link[lane] = 1'b1;
        standalone_width[lane]   = 1 + lane % 3;
        standalone_offset[lane]  = 3 + (lane / 3) % 2;
        standalone_phase[lane]   = 34 * round + 17 * (lane / 6) + int'($urandom_range(0, 16));
      end
      standalone_round($sformatf("link reset boundary round %0d", round));
    end
    $display("boundary  releases at c0+3 and c0+4 after link resets of 1 to 3 cycles");

    standalone_release_all("the last round");
    $display("summary   %0d releases served, %0d ignored", standalone_served, standalone_ignored);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    wait (core_period_fs > 0);
    $display("test      %s, core period %0d fs", test_name, core_period_fs);

    // About twice each run's length, which is 12 to 40 us
    case (test_name)
      "workload":                   watchdog_us = 50;
      "latency_resets":             watchdog_us = 60;
      "r1_early_lane_last":         watchdog_us = 70;
      "r3_link_stop":               watchdog_us = 30;
      "r4_saturation":              watchdog_us = 50;
      "r6_r7_back_to_back":         watchdog_us = 70;
      "r8_lane_reset_restart":      watchdog_us = 80;
      "registers":                  watchdog_us = 30;
      "resets":                     watchdog_us = 50;
      "case2_marker_lockup":        watchdog_us = 35;
      "case4_loss_in_last_profile": watchdog_us = 55;
      "dump_nine_gates":            watchdog_us = 55;
      "lane_reader_reset":          watchdog_us = 80;
      default:                      watchdog_us = 100;
    endcase
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":                   run_workload();
      "latency_resets":             run_latency_resets();
      "r1_early_lane_last":         run_r1_early_lane_last();
      "r3_link_stop":               run_r3_link_stop();
      "r4_saturation":              run_r4_saturation();
      "r6_r7_back_to_back":         run_r6_r7_back_to_back();
      "r8_lane_reset_restart":      run_r8_lane_reset_restart();
      "registers":                  run_registers();
      "resets":                     run_resets();
      "case2_marker_lockup":        run_case2_marker_lockup();
      "case4_loss_in_last_profile": run_case4_loss_in_last_profile();
      "dump_nine_gates":            run_dump_nine_gates();
      "lane_reader_reset":          run_lane_reader_reset();
      default:                      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
