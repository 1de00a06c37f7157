// ============================================================================
// bf_clock_mux.sv
// Root clock multiplexer for scan shift
// ============================================================================

module bf_clock_mux (
  input  logic clock_functional,
  input  logic clock_scan,
  input  logic test_mode,
  output logic clock_out
);

  // test_mode is static in every mode, so a plain multiplexer is glitch free
  assign clock_out = test_mode ? clock_scan : clock_functional;

endmodule
