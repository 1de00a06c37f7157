// ============================================================================
// bf_integration_control.sv
// Integration profiles, gate tags and the dump stream
// ============================================================================

module bf_integration_control (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [15:0] integration,
  input  logic [5:0]  gates,

  // Profile and gate events
  input  logic        profile_start,
  input  logic        alignment_end,
  input  logic        gate_closing,
  input  logic        gate_done,
  output logic        gate_accumulate,
  output logic        integration_start,

  // Status
  output logic        dump_active,
  output logic        dump_done,
  output logic [6:0]  integration_number,

  // Dump stream
  output logic        dump_ready,
  output logic [13:0] dump_start,
  output logic [14:0] dump_remaining,
  input  logic        dump_fetch,
  output logic [4:0]  dump_gate,
  input  logic        dump_written,
  output logic        dump_read,
  output logic [2:0]  dump_ram,
  output logic [7:0]  dump_row,
  output logic        dump_clear,
  output logic        dump_word_valid,
  output logic [7:0]  dump_word_select
);

  typedef enum logic [1:0] {
    STATE_WAIT,
    STATE_ACCUMULATE,
    STATE_FINISH,
    STATE_DUMP
  } state_t;

  state_t      state;
  logic [15:0] profile_count;
  logic [15:0] profile_limit;
  logic [5:0]  gate_limit;
  logic        lag_pending;
  logic        last_profile;
  logic        fetch;
  logic        fetch_last;
  logic [5:0]  dump_beam;
  logic [2:0]  dump_word;
  logic [14:0] dump_index;
  logic [14:0] dump_total;
  logic [2:0]  fetch_valid;
  logic [2:0]  fetch_word [2];

  // --------------------------------------------------------------------------
  // Integration state
  // --------------------------------------------------------------------------

  // Every profile that starts counts, also one cut short when alignment
  // ends, and the P-th one ends at the next marker or at the loss.
  assign last_profile      = profile_count >= profile_limit;
  assign integration_start = state == STATE_WAIT && profile_start;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state              <= STATE_WAIT;
      profile_count      <= 16'd0;
      profile_limit      <= 16'd1;
      gate_limit         <= 6'd1;
      integration_number <= 7'd0;
    end else begin
      case (state)
        STATE_WAIT: begin
          if (profile_start) begin
            state         <= STATE_ACCUMULATE;
            profile_count <= 16'd1;
            profile_limit <= integration;
            gate_limit    <= gates;
          end
        end

        STATE_ACCUMULATE: begin
          if (profile_start) begin
            if (last_profile)
              state <= STATE_FINISH;
            else
              profile_count <= profile_count + 16'd1;
          end else if (alignment_end && last_profile) begin
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          if (!lag_pending)
            state <= STATE_DUMP;
        end

        STATE_DUMP: begin
          if (fetch && fetch_last) begin
            state              <= STATE_WAIT;
            integration_number <= integration_number + 7'd1;
          end
        end

        default: state <= STATE_WAIT;
      endcase
    end
  end

  assign dump_active = state == STATE_FINISH || state == STATE_DUMP;
  assign dump_ready  = state == STATE_DUMP;
  assign dump_done   = state == STATE_DUMP && fetch && fetch_last;

  // --------------------------------------------------------------------------
  // Gate tags
  // --------------------------------------------------------------------------

  // A gate belongs to the integration that was accumulating when it closed.
  // Its drain runs well into the next profile, so the tag travels with it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      gate_accumulate <= 1'b0;
      lag_pending     <= 1'b0;
    end else begin
      if (gate_closing)
        gate_accumulate <= state == STATE_ACCUMULATE;

      if (gate_closing && state == STATE_ACCUMULATE)
        lag_pending <= 1'b1;
      else if (gate_done)
        lag_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Dump stream order
  // --------------------------------------------------------------------------

  // Beam, then gate, then the eight words of one accumulator word
  assign dump_total = {gate_limit, 9'd0};
  assign dump_start = dump_index[13:0];
  assign fetch_last = dump_remaining == 15'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      fetch <= 1'b0;
    else
      fetch <= dump_fetch;
  end

  always_ff @(posedge core_clk) begin
    if (state != STATE_DUMP) begin
      dump_beam      <= 6'd0;
      dump_gate      <= 5'd0;
      dump_word      <= 3'd0;
      dump_index     <= 15'd0;
      dump_remaining <= dump_total;
    end else if (fetch) begin
      dump_word      <= dump_word + 3'd1;
      dump_index     <= dump_index + 15'd1;
      dump_remaining <= dump_remaining - 15'd1;
      if (dump_word == 3'd7) begin
        if ({1'b0, dump_gate} == gate_limit - 6'd1) begin
          dump_gate <= 5'd0;
          dump_beam <= dump_beam + 6'd1;
        end else begin
          dump_gate <= dump_gate + 5'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator reads
  // --------------------------------------------------------------------------

  // One read fills the accumulator word register for all eight words. The
  // word stays there because accumulation is paused for the whole dump.
  assign dump_read  = fetch && dump_word == 3'd0;
  assign dump_ram   = dump_beam[5:3];
  assign dump_row   = {dump_beam[2:0], dump_gate};
  assign dump_clear = !dump_written;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      fetch_valid <= 3'b000;
    else
      fetch_valid <= {fetch_valid[1:0], fetch};
  end

  // The word select is one-hot and zero between fetches
  always_ff @(posedge core_clk) begin
    fetch_word[0] <= dump_word;
    fetch_word[1] <= fetch_word[0];
    if (fetch_valid[1])
      dump_word_select <= 8'd1 << fetch_word[1];
    else
      dump_word_select <= 8'd0;
  end

  assign dump_word_valid = fetch_valid[2];

endmodule
