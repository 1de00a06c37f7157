// ============================================================================
// bf_link_scheduler.sv
// Dump packet sizing against the next gate packet
// ============================================================================

module bf_link_scheduler (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        profile_start,
  input  logic        alignment_end,
  input  logic        gate_closing,
  input  logic        gate_header_start,
  input  logic        dump_ready,
  input  logic [14:0] dump_remaining,
  output logic [6:0]  dump_words
);

  // Gates close on the 68-cycle release grid, 32 snapshots apart, and gate 0
  // closes 31 snapshots after its marker. Both events come in the release
  // cycle, so a bound taken from a marker is early by the drain latency.
  localparam logic [11:0] GATE_CYCLES        = 12'd2176;
  localparam logic [11:0] PROFILE_TO_CLOSING = 12'd2108;
  localparam logic [6:0]  MAX_DUMP_WORDS     = 7'd70;

  logic [11:0] due_count;
  logic        due_known;
  logic        due_stale;
  logic        header_pending;
  logic [7:0]  due_slots;
  logic [7:0]  fit_words;
  logic [6:0]  limit_words;

  // --------------------------------------------------------------------------
  // Earliest start of the next gate header
  // --------------------------------------------------------------------------

  // due_count is a lower bound on the cycles to the next gate header. A gate
  // header bounds the next one exactly, a marker bounds it from below. After
  // alignment ends the old bound is kept until it runs out, because a gate
  // that closed in the last cycles of the alignment still sends its packet.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      due_count <= 12'd0;
      due_known <= 1'b0;
      due_stale <= 1'b0;
    end else if (gate_header_start) begin
      due_count <= GATE_CYCLES - 12'd1;
      due_known <= 1'b1;
      due_stale <= 1'b0;
    end else if (profile_start) begin
      if (!due_known || due_stale || due_count <= PROFILE_TO_CLOSING)
        due_count <= PROFILE_TO_CLOSING - 12'd1;
      else
        due_count <= due_count - 12'd1;
      due_known <= 1'b1;
      due_stale <= 1'b0;
    end else begin
      if (due_count != 12'd0)
        due_count <= due_count - 12'd1;
      if (alignment_end)
        due_stale <= 1'b1;
      if (due_stale && due_count == 12'd0)
        due_known <= 1'b0;
    end
  end

  // A closed gate blocks dump packets until its header has started
  always_ff @(posedge core_clk) begin
    if (core_reset)
      header_pending <= 1'b0;
    else if (gate_closing)
      header_pending <= 1'b1;
    else if (gate_header_start)
      header_pending <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Dump packet size
  // --------------------------------------------------------------------------

  // A packet of N words plus its header takes 16 (N + 1) cycles. The limit
  // is registered from the count of the following cycle, so it is exact in
  // the cycle where it is used.
  assign due_slots = (due_count == 12'd0) ? 8'd0 : 8'((due_count - 12'd1) >> 4);

  always_comb begin
    if (!due_known)
      fit_words = {1'b0, MAX_DUMP_WORDS};
    else if (due_slots == 8'd0)
      fit_words = 8'd0;
    else
      fit_words = due_slots - 8'd1;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      limit_words <= 7'd0;
    else if (fit_words > {1'b0, MAX_DUMP_WORDS})
      limit_words <= MAX_DUMP_WORDS;
    else
      limit_words <= fit_words[6:0];
  end

  always_comb begin
    if (!dump_ready || header_pending)
      dump_words = 7'd0;
    else if (dump_remaining < {8'd0, limit_words})
      dump_words = dump_remaining[6:0];
    else
      dump_words = limit_words;
  end

endmodule
