// ============================================================================
// bf_written_flags.sv
// Per-gate written flags of the lag accumulators
// ============================================================================

module bf_written_flags (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       clear,
  input  logic       set,
  input  logic [4:0] lag_gate,
  output logic       lag_written,
  input  logic [4:0] dump_gate,
  output logic       dump_written
);

  logic [31:0] written;
  logic        set_held;
  logic [4:0]  set_gate;

  // The set follows the drain handshake from the beam path, so it is
  // registered once. No flag is read again within a cycle of its set, and a
  // set that meets a clear is dropped, as it would be without the register.
  always_ff @(posedge core_clk) begin
    if (core_reset || clear)
      set_held <= 1'b0;
    else
      set_held <= set;
    set_gate <= lag_gate;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || clear)
      written <= 32'd0;
    else if (set_held)
      written[set_gate] <= 1'b1;
  end

  assign lag_written  = written[lag_gate];
  assign dump_written = written[dump_gate];

endmodule
