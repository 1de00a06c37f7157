// ============================================================================
// bf_tx_divider.sv
// Output clock divider, beat strobe and phasing
// ============================================================================

module bf_tx_divider #(
  parameter bit STROBE_PARITY = 1'b0
) (
  input  logic core_clk,
  input  logic core_reset,
  input  logic first_release,
  output logic tx_fclk,
  output logic beat_strobe,
  output logic clock_toggle
);

  // The state is tx_fclk itself and the cycle within the half-period
  // (second), which makes every power-up state a legal point of the
  // waveform. Beats launch as second rises, one cycle before a tx_fclk edge.
  logic second;
  logic advance;
  logic hold;

  // --------------------------------------------------------------------------
  // Phasing
  // --------------------------------------------------------------------------

  // Beat strobes must fall on cycles first_release + STROBE_PARITY + 2k. A
  // wrong parity holds the state for one cycle, which stretches the current
  // half-period to three cycles and never shortens a pulse.
  assign hold = first_release && second != STROBE_PARITY;

  // --------------------------------------------------------------------------
  // Waveform
  // --------------------------------------------------------------------------

  // Reset acts only while tx_fclk is low, so a high pulse always runs its
  // two cycles. An unknown tx_fclk takes the reset branch and settles low.
  assign advance = core_reset ? tx_fclk == 1'b1 : !hold;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      second <= !second;
      if (second)
        tx_fclk <= !tx_fclk;
    end else if (core_reset) begin
      tx_fclk <= 1'b0;
      second  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Edges at the end of this cycle
  // --------------------------------------------------------------------------

  assign beat_strobe  = advance && !second;
  assign clock_toggle = advance && second;

endmodule
