// ============================================================================
// bf_lane_capture.sv
// DDR capture flops for one digitizer link
// ============================================================================

module bf_lane_capture (
  input  logic       link_clock,
  input  logic       rx_frame,
  input  logic [3:0] rx_data,
  output logic [3:0] rise_data,
  output logic       rise_frame,
  output logic [3:0] fall_data,
  output logic       fall_frame
);

  // Rising-edge unit intervals
  always_ff @(posedge link_clock) begin
    rise_data  <= rx_data;
    rise_frame <= rx_frame;
  end

  // Falling-edge unit intervals
  always_ff @(negedge link_clock) begin
    fall_data  <= rx_data;
    fall_frame <= rx_frame;
  end

endmodule
