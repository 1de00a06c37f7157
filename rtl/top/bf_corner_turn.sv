// ============================================================================
// bf_corner_turn.sv
// Corner-turn banks and column read sequencer
// ============================================================================

module bf_corner_turn (
  input  logic                   clock,
  input  logic                   reset,

  // Lane rows
  input  logic [7:0]             row_valid,
  input  logic [511:0]           row_data_all,
  input  logic                   write_accept,
  input  logic [2:0]             write_slot,
  output logic                   row_start,

  // Column read, started one cycle after row_start
  input  logic                   read_accept,
  input  logic [2:0]             read_slot,
  output logic signed [22:0]     upper_real,
  output logic signed [22:0]     upper_imag,
  output logic signed [22:0]     lower_real,
  output logic signed [22:0]     lower_imag,
  output logic [2:0]             column_phase
);

  // Lane rows are bounded by 8 * sqrt(2) * 2^17 per component (18-bit
  // corrected samples through an 8-point FFT), so 23 bits of each are kept.
  localparam int WIDTH = 23;

  logic [2:0]  write_bin;
  logic [5:0]  read_count;
  logic        read_active;
  logic [7:0]  read_enable;
  logic [2:0]  phase_delay [2];
  logic [63:0] bank_data [8];

  // Only the low 23 bits of each sign-extended half are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] upper_word;
  logic [63:0] lower_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Bank write
  // --------------------------------------------------------------------------

  // All lanes stream the same bins in the same cycles, so lane 0 times them
  assign row_start = row_valid[0] && write_bin == 3'd0;

  always_ff @(posedge clock) begin
    if (reset)
      write_bin <= 3'd0;
    else if (row_valid[0])
      write_bin <= write_bin + 3'd1;
  end

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // Column kx is read as four pairs (n, n + 4), n = 0..3, in the first four
  // of its eight cycles. Every pair is read after its bin was written.
  always_ff @(posedge clock) begin
    if (reset) begin
      read_active <= 1'b0;
      read_count  <= 6'd0;
    end else if (row_start) begin
      read_active <= read_accept;
      read_count  <= 6'd0;
    end else begin
      read_count <= read_count + 6'd1;
      if (read_count == 6'd63)
        read_active <= 1'b0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      read_enable[lane] = read_active && !read_count[2] && read_count[1:0] == 2'(lane % 4);
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : g_bank
    bf_regfile_64x64 u_bank (
      .clock         (clock),
      .write_enable  (row_valid[lane] && write_accept),
      .write_address ({write_slot, write_bin}),
      .write_data    (row_data_all[64*lane +: 64]),
      .read_enable   (read_enable[lane]),
      .read_address  ({read_slot, read_count[5:3]}),
      .read_data     (bank_data[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Pair select
  // --------------------------------------------------------------------------

  // Read data arrives two cycles after the address
  always_ff @(posedge clock) begin
    phase_delay[0] <= read_count[2:0];
    phase_delay[1] <= phase_delay[0];
  end

  assign upper_word = bank_data[{1'b0, phase_delay[1][1:0]}];
  assign lower_word = bank_data[{1'b1, phase_delay[1][1:0]}];

  always_ff @(posedge clock) begin
    upper_real   <= upper_word[32 +: WIDTH];
    upper_imag   <= upper_word[0 +: WIDTH];
    lower_real   <= lower_word[32 +: WIDTH];
    lower_imag   <= lower_word[0 +: WIDTH];
    column_phase <= phase_delay[1];
  end

endmodule
