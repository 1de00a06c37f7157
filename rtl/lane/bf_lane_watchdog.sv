// ============================================================================
// bf_lane_watchdog.sv
// Row pointer watchdog and lock output
// ============================================================================

module bf_lane_watchdog #(
  parameter int POINTER_BITS = 5
) (
  input  logic                    core_clock,
  input  logic                    core_rst_n,
  input  logic                    core_reset_n,
  input  logic                    link_reset,
  input  logic                    link_reset_q,
  input  logic [POINTER_BITS-1:0] write_pointer,
  input  logic                    locked_sync,
  output logic                    link_locked
);

  // One and a half snapshot periods of 68 cycles, so that a link clock that
  // stops for one whole snapshot, and leaves the frame edges in place, is seen
  localparam logic [7:0] STALL_LIMIT = 8'd102;

  logic [POINTER_BITS-1:0] previous_pointer;
  logic [7:0]              stall_count;
  logic                    moved;
  logic                    lock_released;

  assign moved = write_pointer != previous_pointer;

  // The synchronized lock still shows the old lock for a few cycles after a
  // reset, so a lock counts only once it has been seen low since the reset
  always_ff @(posedge core_clock) begin
    if (!core_reset_n || link_reset_q)
      lock_released <= 1'b0;
    else if (!locked_sync)
      lock_released <= 1'b1;
  end

  always_ff @(posedge core_clock) begin
    previous_pointer <= write_pointer;

    if (!core_reset_n || !locked_sync || moved)
      stall_count <= 8'd0;
    else if (stall_count != STALL_LIMIT)
      stall_count <= stall_count + 8'd1;

    // The ports act at once, ahead of their registered copies
    link_locked <= core_rst_n && !link_reset && core_reset_n && !link_reset_q &&
                   lock_released && locked_sync && stall_count != STALL_LIMIT;
  end

endmodule
