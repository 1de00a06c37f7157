// ============================================================================
// bf_sync.sv
// Multi-flop synchronizer for level signals
// ============================================================================

module bf_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Each bit is synchronized on its own, so a multi-bit input must be Gray
  // coded or otherwise change one bit at a time.
  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clock) begin
    stage[0] <= data_in;
    for (int index = 1; index < STAGES; index++)
      stage[index] <= stage[index-1];
  end

  assign data_out = stage[STAGES-1];

endmodule
