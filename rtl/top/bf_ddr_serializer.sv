// ============================================================================
// bf_ddr_serializer.sv
// Word to nibble serializer with the tx_data output flops
// ============================================================================

module bf_ddr_serializer (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        beat_strobe,
  input  logic        clock_toggle,
  input  logic        word_start,
  input  logic [31:0] word_data,
  output logic        ready,
  output logic [3:0]  tx_data
);

  logic [2:0]  beats_left;
  logic [27:0] beat_shift;
  logic [3:0]  beat;
  logic        shift_enable;
  logic        shift_clock;
  logic        output_reset;

  // --------------------------------------------------------------------------
  // Beat sequence
  // --------------------------------------------------------------------------

  assign ready = beats_left == 3'd0;

  always_comb begin
    if (!ready)
      beat = beat_shift[27:24];
    else if (word_start)
      beat = word_data[31:28];
    else
      beat = 4'h0;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      beats_left <= 3'd0;
    else if (beat_strobe && !ready)
      beats_left <= beats_left - 3'd1;
    else if (beat_strobe && word_start)
      beats_left <= 3'd7;
  end

  assign shift_enable = beat_strobe && (!ready || word_start);

  bf_clock_gate u_shift_gate (
    .clock       (core_clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    if (!ready)
      beat_shift <= {beat_shift[23:0], 4'h0};
    else
      beat_shift <= word_data[27:0];
  end

  // --------------------------------------------------------------------------
  // Output flops
  // --------------------------------------------------------------------------

  // The output flops reset one cycle after the core and never on an edge
  // that moves tx_fclk, to keep the data window around every clock edge
  always_ff @(posedge core_clk)
    output_reset <= core_reset;

  always_ff @(posedge core_clk) begin
    if (output_reset && !clock_toggle)
      tx_data <= 4'h0;
    else if (beat_strobe)
      tx_data <= beat;
  end

endmodule
