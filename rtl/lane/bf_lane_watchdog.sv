// ============================================================================
// bf_lane_watchdog.sv
// Row pointer watchdog and lock output
// ============================================================================

module bf_lane_watchdog #(
  parameter int POINTER_BITS = 5
) (
  input  logic                    core_clock,
  input  logic                    core_reset_n,
  input  logic [POINTER_BITS-1:0] write_pointer,
  input  logic                    locked_sync,
  output logic                    link_locked
);

  // Two snapshot periods of 68 cycles
  localparam logic [7:0] STALL_LIMIT = 8'd136;

  logic [POINTER_BITS-1:0] previous_pointer;
  logic [7:0]              stall_count;
  logic                    moved;

  assign moved = write_pointer != previous_pointer;

  always_ff @(posedge core_clock) begin
    previous_pointer <= write_pointer;

    if (!core_reset_n || !locked_sync || moved)
      stall_count <= 8'd0;
    else if (stall_count != STALL_LIMIT)
      stall_count <= stall_count + 8'd1;

    link_locked <= core_reset_n && locked_sync && stall_count != STALL_LIMIT;
  end

endmodule
