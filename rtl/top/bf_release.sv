// ============================================================================
// bf_release.sv
// Lane alignment and common row release
// ============================================================================

module bf_release (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       run,
  input  logic [7:0] lane_locked,
  input  logic [7:0] lane_ready,
  input  logic [7:0] lane_first,
  input  logic [7:0] lane_eb_error,
  output logic [7:0] row_release,
  output logic [7:0] row_discard,
  output logic       released,
  output logic       released_first,
  output logic       first_release,
  output logic       aligned,
  output logic       align_lost
);

  localparam int SNAPSHOT_CYCLES = 68;

  // A lane registers row_discard and shows its new head two cycles later, and
  // the status is registered once more here, so lane status is ignored for
  // four cycles after every discard or release.
  localparam logic [2:0] HOLDOFF_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    OFF   = 2'd0,
    SEEK  = 2'd1,
    FLUSH = 2'd2,
    RUN   = 2'd3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [6:0]  spacing;
  logic [2:0]  holdoff;
  logic [7:0]  locked;
  logic [7:0]  ready;
  logic [7:0]  first;
  logic [7:0]  eb_error;
  logic        guard;
  logic        enabled;
  logic        any_eb_error;
  logic        status_valid;
  logic        all_marked;
  logic        all_ready;
  logic        flags_agree;
  logic        slot_due;
  logic        seek_release;
  logic        run_release;
  logic        run_fault;
  logic        release_now;
  logic [7:0]  discard_now;

  // --------------------------------------------------------------------------
  // Lane status
  // --------------------------------------------------------------------------

  // The lanes' status flops sit up to 200 um away along the west edge, so
  // their outputs are registered here before any decision uses them
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      locked   <= '0;
      ready    <= '0;
      first    <= '0;
      eb_error <= '0;
    end else begin
      locked   <= lane_locked;
      ready    <= lane_ready;
      first    <= lane_first;
      eb_error <= lane_eb_error;
    end
  end

  assign enabled      = run && (&locked);
  assign any_eb_error = |eb_error;
  assign status_valid = holdoff == 3'd0;
  assign all_marked   = status_valid && (&(ready & first));
  assign all_ready    = &ready;
  assign flags_agree  = (&first) || !(|first);

  // The count runs from every release, so releases are never closer than one
  // snapshot period, also when a new alignment follows a lost one quickly.
  assign slot_due = spacing == 7'(SNAPSHOT_CYCLES - 1);

  // --------------------------------------------------------------------------
  // Release decisions
  // --------------------------------------------------------------------------

  // The first release waits one guard cycle after all marked rows are seen,
  // so a later row pointer that resolves one cycle late still meets the count
  assign seek_release = state == SEEK && enabled && !any_eb_error && all_marked && guard && slot_due;
  assign run_fault    = state == RUN && (!(&locked) || any_eb_error ||
                                         (slot_due && !(all_ready && flags_agree)));
  assign run_release  = state == RUN && run && slot_due && !run_fault;
  assign release_now  = seek_release || run_release;

  always_comb begin
    discard_now = '0;
    if (status_valid) begin
      case (state)
        OFF:     discard_now = ready;
        SEEK:    discard_now = (enabled && !any_eb_error) ? (ready & ~first) : '0;
        FLUSH:   discard_now = ready;
        default: discard_now = '0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      OFF:
        if (enabled)
          state_next = SEEK;
      SEEK:
        if (!enabled)
          state_next = OFF;
        else if (any_eb_error)
          state_next = FLUSH;
        else if (seek_release)
          state_next = RUN;
      FLUSH:
        if (!enabled)
          state_next = OFF;
        else if (status_valid && !(|ready) && !any_eb_error)
          state_next = SEEK;
      RUN:
        if (!enabled)
          state_next = OFF;
        else if (run_fault)
          state_next = SEEK;
      default:
        state_next = OFF;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state   <= OFF;
      spacing <= 7'(SNAPSHOT_CYCLES - 1);
      holdoff <= 3'd0;
      guard   <= 1'b0;
    end else begin
      state <= state_next;

      if (release_now)
        spacing <= 7'd0;
      else if (!slot_due)
        spacing <= spacing + 7'd1;

      if (release_now || (|discard_now))
        holdoff <= HOLDOFF_CYCLES;
      else if (holdoff != 3'd0)
        holdoff <= holdoff - 3'd1;

      guard <= state == SEEK && all_marked;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      row_discard    <= '0;
      released_first <= 1'b0;
      first_release  <= 1'b0;
      align_lost     <= 1'b0;
    end else begin
      row_discard   <= discard_now;
      first_release <= seek_release;
      align_lost    <= run_fault && run;
      if (release_now)
        released_first <= first[0];
    end
  end

  // One release flop per lane, each beside its lane, because the lanes span
  // 400 um of the west edge. The keep attribute stops synthesis from merging
  // the copies back into one flop.
  for (genvar lane = 0; lane < 8; lane++) begin : g_release
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_reset)
        row_release[lane] <= 1'b0;
      else
        row_release[lane] <= release_now;
    end
  end

  assign released = row_release[0];
  assign aligned  = state == RUN;

endmodule
