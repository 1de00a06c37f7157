// ============================================================================
// bf_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module bf_reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic first_stage;

  // These two flops are the only asynchronous-reset flops in the design
  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage  <= 1'b0;
      sync_reset_n <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      sync_reset_n <= first_stage;
    end
  end

endmodule
