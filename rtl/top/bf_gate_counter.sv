// ============================================================================
// bf_gate_counter.sv
// Profile, gate and snapshot counting with gate tags
// ============================================================================

module bf_gate_counter (
  input  logic        clock,
  input  logic        reset,
  input  logic [5:0]  gates,
  input  logic        released,
  input  logic        released_first,
  input  logic        aligned,

  // Events at the release
  output logic        profile_start,
  output logic [11:0] profile_number,
  output logic        profile_error,
  output logic        gate_closing,

  // Context of the last released snapshot, held until the next release
  output logic        snapshot_accept,
  output logic        snapshot_first,
  output logic        snapshot_last,
  output logic [2:0]  snapshot_slot,
  output logic        snapshot_half,
  output logic [4:0]  snapshot_gate,
  output logic [11:0] snapshot_profile
);

  logic [11:0] next_profile;
  logic [11:0] current_profile;
  logic [5:0]  profile_gates;
  logic [4:0]  gate;
  logic [4:0]  snapshot;
  logic        half;
  logic        profile_open;

  logic        accept;
  logic [4:0]  gate_index;
  logic [4:0]  snapshot_index;
  logic [5:0]  gate_limit;
  logic        closing;

  // --------------------------------------------------------------------------
  // Snapshot at this release
  // --------------------------------------------------------------------------

  assign accept         = released && (released_first || profile_open);
  assign gate_index     = released_first ? 5'd0 : gate;
  assign snapshot_index = released_first ? 5'd0 : snapshot;
  assign gate_limit     = released_first ? gates : profile_gates;
  assign closing        = accept && snapshot_index == 5'd31;

  assign profile_start  = released && released_first;
  assign profile_number = next_profile;
  assign profile_error  = profile_start && profile_open;
  assign gate_closing   = closing;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Alignment that ends, with or without a lost lane, abandons the gate in
  // progress. Its half of the gate-sum RAM stays with the next gate, because
  // the half only changes when a gate closes.
  always_ff @(posedge clock) begin
    if (reset) begin
      next_profile    <= 12'd0;
      current_profile <= 12'd0;
      profile_gates   <= 6'd1;
      gate            <= 5'd0;
      snapshot        <= 5'd0;
      half            <= 1'b0;
      profile_open    <= 1'b0;
    end else if (released) begin
      if (released_first) begin
        next_profile    <= next_profile + 12'd1;
        current_profile <= next_profile;
        profile_gates   <= gates;
      end

      if (accept) begin
        if (closing) begin
          gate         <= gate_index + 5'd1;
          snapshot     <= 5'd0;
          half         <= !half;
          profile_open <= {1'b0, gate_index} != gate_limit - 6'd1;
        end else begin
          gate         <= gate_index;
          snapshot     <= snapshot_index + 5'd1;
          profile_open <= 1'b1;
        end
      end
    end else if (!aligned) begin
      snapshot     <= 5'd0;
      profile_open <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Context
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      snapshot_accept <= 1'b0;
    end else if (released) begin
      snapshot_accept <= accept;
    end
  end

  always_ff @(posedge clock) begin
    if (released) begin
      snapshot_first   <= snapshot_index == 5'd0;
      snapshot_last    <= snapshot_index == 5'd31;
      snapshot_slot    <= snapshot_index[2:0];
      snapshot_half    <= half;
      snapshot_gate    <= gate_index;
      snapshot_profile <= released_first ? next_profile : current_profile;
    end
  end

endmodule
