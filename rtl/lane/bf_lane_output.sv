// ============================================================================
// bf_lane_output.sv
// Bin registers and natural-order row output
// ============================================================================

module bf_lane_output (
  input  logic             core_clock,
  input  logic             core_reset_n,
  input  logic             scan_en,
  input  logic [7:0][21:0] bin_real,
  input  logic [7:0][21:0] bin_imag,
  input  logic             load_even,
  input  logic             load_odd,
  input  logic [7:0]       bin_step,
  output logic             row_valid,
  output logic [63:0]      row_data
);

  // --------------------------------------------------------------------------
  // Bin registers
  // --------------------------------------------------------------------------

  logic             even_clock;
  logic             odd_clock;
  logic [7:0][43:0] bin_registers;

  bf_clock_gate u_even_gate (
    .clock       (core_clock),
    .enable      (load_even),
    .test_enable (scan_en),
    .gated_clock (even_clock)
  );

  bf_clock_gate u_odd_gate (
    .clock       (core_clock),
    .enable      (load_odd),
    .test_enable (scan_en),
    .gated_clock (odd_clock)
  );

  for (genvar bin = 0; bin < 8; bin += 2) begin : g_even
    logic [43:0] bin_word;

    always_ff @(posedge even_clock)
      bin_word <= {bin_real[bin], bin_imag[bin]};

    assign bin_registers[bin] = bin_word;
  end

  // Bin 1 leaves in the cycle in which it is formed and is not held
  assign bin_registers[1] = '0;

  for (genvar bin = 3; bin < 8; bin += 2) begin : g_odd
    logic [43:0] bin_word;

    always_ff @(posedge odd_clock)
      bin_word <= {bin_real[bin], bin_imag[bin]};

    assign bin_registers[bin] = bin_word;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic [43:0] selected;

  always_comb begin
    selected = {bin_real[1], bin_imag[1]} & {44{bin_step[1]}};
    for (int bin = 0; bin < 8; bin++)
      selected |= bin_registers[bin] & {44{bin_step[bin]}};
  end

  always_ff @(posedge core_clock) begin
    row_valid <= core_reset_n && |bin_step;
    row_data  <= {{10{selected[43]}}, selected[43:22], {10{selected[21]}}, selected[21:0]};
  end

endmodule
