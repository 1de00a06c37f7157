// ============================================================================
// bf_lane_aligner.sv
// Frame search, UI slip and lock for one link
// ============================================================================

module bf_lane_aligner (
  input  logic       link_clock,
  input  logic       link_reset_n,
  input  logic [3:0] rise_data,
  input  logic       rise_frame,
  input  logic [3:0] fall_data,
  input  logic       fall_frame,
  output logic [7:0] pair_data,
  output logic [4:0] pair_position,
  output logic       locked,
  output logic       slip,
  output logic       profile
);

  // --------------------------------------------------------------------------
  // Retiming to the rising edge
  // --------------------------------------------------------------------------

  // Unit intervals in a cycle, oldest first: rise_*_previous,
  // fall_*_previous, rise_*_stage, fall_*_stage
  logic [3:0] rise_data_stage;
  logic [3:0] fall_data_stage;
  logic [3:0] fall_data_previous;
  logic       rise_frame_stage;
  logic       fall_frame_stage;
  logic       fall_frame_previous;
  logic       rise_frame_previous;

  always_ff @(posedge link_clock) begin
    rise_data_stage     <= rise_data;
    fall_data_stage     <= fall_data;
    fall_data_previous  <= fall_data_stage;
    rise_frame_stage    <= rise_frame;
    fall_frame_stage    <= fall_frame;
    fall_frame_previous <= fall_frame_stage;
    rise_frame_previous <= rise_frame_stage;
  end

  // --------------------------------------------------------------------------
  // Frame edges
  // --------------------------------------------------------------------------

  // Each unit interval is tested once: a rise on the falling-edge interval
  // selects slip 1, a rise on the rising-edge interval slip 0.
  logic edge_rise_interval;
  logic edge_fall_interval;
  logic edge_any;

  assign edge_rise_interval = !fall_frame_previous && rise_frame_stage;
  assign edge_fall_interval = !rise_frame_previous && fall_frame_previous;
  assign edge_any           = edge_rise_interval || edge_fall_interval;

  // --------------------------------------------------------------------------
  // Snapshot tracking
  // --------------------------------------------------------------------------

  logic       tracking;
  logic [4:0] position;
  logic [1:0] good_count;
  logic       width_bad;
  logic       edge_in_place;
  logic       expected;
  logic       good_edge;
  logic       start;
  logic       missing;
  logic       slip_now;
  logic [1:0] frame_pair;
  logic       frame_bad;

  assign expected      = tracking && position == 5'd0;
  assign edge_in_place = slip ? edge_fall_interval : edge_rise_interval;
  assign good_edge     = expected && edge_in_place;
  assign start         = edge_any && !good_edge;
  assign missing       = expected && !edge_any;
  assign slip_now      = start ? edge_fall_interval : slip;
  assign pair_position = start ? 5'd0 : position;

  // Slip selection, first unit interval in the upper nibble
  assign pair_data  = slip_now ? {fall_data_previous, rise_data_stage}
                               : {rise_data_stage, fall_data_stage};
  assign frame_pair = slip_now ? {fall_frame_previous, rise_frame_stage}
                               : {rise_frame_stage, fall_frame_stage};

  // A frame of 8 or 16 UI is high in pairs 0 to 3, equal in both halves of
  // pair 4, and when 16 UI wide, high to pair 7 and low in pair 8
  always_comb begin
    frame_bad = 1'b0;
    if (pair_position < 5'd4)
      frame_bad = frame_pair != 2'b11;
    else if (pair_position == 5'd4)
      frame_bad = frame_pair[1] != frame_pair[0];
    else if (pair_position < 5'd8)
      frame_bad = profile && frame_pair != 2'b11;
    else if (pair_position == 5'd8)
      frame_bad = profile && frame_pair != 2'b00;
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  always_ff @(posedge link_clock) begin
    if (!link_reset_n) begin
      tracking   <= 1'b0;
      position   <= 5'd0;
      good_count <= 2'd0;
      width_bad  <= 1'b0;
      locked     <= 1'b0;
      slip       <= 1'b0;
      profile    <= 1'b0;
    end else begin
      if (start) begin
        tracking <= 1'b1;
        slip     <= edge_fall_interval;
      end else if (missing) begin
        tracking <= 1'b0;
      end

      if (start || (tracking && !missing))
        position <= pair_position + 5'd1;
      else
        position <= 5'd0;

      if (start || good_edge)
        width_bad <= frame_bad;
      else
        width_bad <= width_bad || frame_bad;

      // Four whole snapshots in place before lock
      if (start || missing || frame_bad || (good_edge && width_bad)) begin
        good_count <= 2'd0;
        locked     <= 1'b0;
      end else if (good_edge) begin
        if (good_count == 2'd3)
          locked <= 1'b1;
        else
          good_count <= good_count + 2'd1;
      end

      if (pair_position == 5'd4)
        profile <= frame_pair[1];
    end
  end

endmodule
