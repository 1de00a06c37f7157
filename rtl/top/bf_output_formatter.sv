// ============================================================================
// bf_output_formatter.sv
// Shift, round and saturate a 32-bit sum to 16 bits
// ============================================================================

module bf_output_formatter (
  input  logic               clock,
  input  logic [31:0]        value,
  input  logic [4:0]         shift,
  output logic signed [15:0] result
);

  logic signed [32:0] shifted;
  logic signed [32:0] rounded;

  // Shift, keeping the last bit shifted out as the rounding bit
  always_ff @(posedge clock)
    shifted <= $signed({value, 1'b0}) >>> shift;

  // Round and saturate
  assign rounded = $signed({shifted[32], shifted[32:1]}) + $signed({32'd0, shifted[0]});

  always_ff @(posedge clock) begin
    if (rounded > 33'sd32767)
      result <= 16'sh7FFF;
    else if (rounded < -33'sd32768)
      result <= 16'sh8000;
    else
      result <= rounded[15:0];
  end

endmodule
