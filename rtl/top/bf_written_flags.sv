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

  always_ff @(posedge core_clk) begin
    if (core_reset || clear)
      written <= 32'd0;
    else if (set)
      written[lag_gate] <= 1'b1;
  end

  assign lag_written  = written[lag_gate];
  assign dump_written = written[dump_gate];

endmodule
