// ============================================================================
// bf_lag_unit.sv
// Lag products of each drained beam against its history
// ============================================================================

module bf_lag_unit (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic [4:0]         out_shift,
  input  logic [4:0]         lag_in_shift,
  input  logic [3:0]         lag_out_shift,

  // Drained beam
  input  logic               beam_start,
  input  logic [63:0]        beam_sum,
  input  logic [5:0]         beam_index,
  input  logic [4:0]         beam_gate,
  input  logic [11:0]        beam_profile,
  input  logic               beam_first,
  input  logic               gate_accumulate,
  input  logic               gate_written,
  output logic               written_set,

  // Formatted beam word
  output logic               beam_word_valid,
  output logic [31:0]        beam_word,

  // Accumulators
  output logic               access_enable,
  output logic               access_write,
  output logic [2:0]         access_ram,
  output logic [7:0]         access_row,
  output logic               access_clear,
  output logic [7:0]         update_select,
  output logic signed [32:0] update_value,
  output logic               gate_done
);

  // Step n is the n-th cycle after the pop. Pops are 16 or 17 cycles apart
  // and each resource is busy for less than 16 steps, except the accumulator
  // word. It is read at step 8, loaded at 10, updated until 25 and written
  // back at 26, which is the cycle in which the next beam loads it and falls
  // between that beam's read (24 or 25) and its load.
  localparam int LAST_STEP = 26;

  logic [LAST_STEP:1] step;
  logic               pipeline_clock;
  logic               beam_clock;
  logic [63:0]        beam_sum_held;
  logic [5:0]         beam_held;
  logic [5:0]         beam_late;
  logic [63:0]        history_1;
  logic [63:0]        history_2;
  logic [63:0]        history_3;
  logic [31:0]        format_value;
  logic [4:0]         format_shift;
  logic signed [15:0] formatted;
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [15:0] out_real;
  logic               left_imag;
  logic signed [15:0] left;
  logic signed [15:0] right;
  logic signed [15:0] left_held;
  logic signed [15:0] right_held;
  logic               negate_held;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [23:0] held_low;
  logic signed [23:0] held_high;
  logic signed [24:0] pair_low;
  logic signed [24:0] pair_high;
  logic signed [32:0] pair;
  logic signed [32:0] shifted;
  logic               follows;
  logic [1:0]         depth_next;
  logic               chain_valid;
  logic [11:0]        chain_profile;
  logic [4:0]         chain_gate;
  logic [1:0]         gate_depth;
  logic               gate_first_pass;
  logic               gate_accumulating;
  logic [4:0]         gate_out_shift;
  logic [4:0]         gate_lag_in_shift;
  logic [3:0]         gate_lag_out_shift;

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset)
      step <= '0;
    else
      step <= {step[LAST_STEP-1:1], beam_start};
  end

  // Pipeline clock
  bf_clock_gate u_pipeline_gate (
    .clock       (core_clk),
    .enable      (|step[23:1]),
    .test_enable (scan_en),
    .gated_clock (pipeline_clock)
  );

  // --------------------------------------------------------------------------
  // Beam and gate context
  // --------------------------------------------------------------------------

  // Popped beam
  bf_clock_gate u_beam_gate (
    .clock       (core_clk),
    .enable      (beam_start),
    .test_enable (scan_en),
    .gated_clock (beam_clock)
  );

  always_ff @(posedge beam_clock) begin
    beam_sum_held <= beam_sum;
    beam_held     <= beam_index;
  end

  // Copy for the write back, because the next pop replaces beam_held
  always_ff @(posedge core_clk) begin
    if (step[10])
      beam_late <= beam_held;
  end

  // Lag k needs gates g - 1 to g - k of the same profile, processed in order
  assign follows    = chain_valid && chain_profile == beam_profile &&
                      {1'b0, chain_gate} + 6'd1 == {1'b0, beam_gate};
  assign depth_next = !follows ? 2'd0 : (gate_depth == 2'd3 ? 2'd3 : gate_depth + 2'd1);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      chain_valid       <= 1'b0;
      chain_profile     <= 12'd0;
      chain_gate        <= 5'd0;
      gate_depth        <= 2'd0;
      gate_first_pass   <= 1'b0;
      gate_accumulating <= 1'b0;
    end else if (beam_start && beam_first) begin
      chain_valid       <= 1'b1;
      chain_profile     <= beam_profile;
      chain_gate        <= beam_gate;
      gate_depth        <= depth_next;
      gate_first_pass   <= !gate_written;
      gate_accumulating <= gate_accumulate;
    end
  end

  assign written_set = beam_start && beam_first && gate_accumulate;

  // SHIFTS is taken once a gate, at the pop of its beam 0, so that one write
  // never splits a beam word, a lag operand or one gate's lag products
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      gate_out_shift     <= 5'd0;
      gate_lag_in_shift  <= 5'd0;
      gate_lag_out_shift <= 4'd0;
    end else if (beam_start && beam_first) begin
      gate_out_shift     <= out_shift;
      gate_lag_in_shift  <= lag_in_shift;
      gate_lag_out_shift <= lag_out_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Lag history
  // --------------------------------------------------------------------------

  // Read at step 1, shift at step 3
  bf_regfile_64x64 u_history_1 (
    .clock         (core_clk),
    .write_enable  (step[3]),
    .write_address (beam_held),
    .write_data    (beam_sum_held),
    .read_enable   (step[1]),
    .read_address  (beam_held),
    .read_data     (history_1)
  );

  bf_regfile_64x64 u_history_2 (
    .clock         (core_clk),
    .write_enable  (step[3]),
    .write_address (beam_held),
    .write_data    (history_1),
    .read_enable   (step[1]),
    .read_address  (beam_held),
    .read_data     (history_2)
  );

  bf_regfile_64x64 u_history_3 (
    .clock         (core_clk),
    .write_enable  (step[3]),
    .write_address (beam_held),
    .write_data    (history_2),
    .read_enable   (step[1]),
    .read_address  (beam_held),
    .read_data     (history_3)
  );

  // --------------------------------------------------------------------------
  // Operand and beam word formatting
  // --------------------------------------------------------------------------

  // One formatter serves the beam word (out_shift) and the eight lag
  // operands (lag_in_shift), one component per step
  assign format_value = ({32{step[1] || step[5]}} & beam_sum_held[63:32]) |
                        ({32{step[2] || step[6]}} & beam_sum_held[31:0])  |
                        ({32{step[3]}}            & history_1[63:32])     |
                        ({32{step[4]}}            & history_1[31:0])      |
                        ({32{step[8]}}            & history_2[63:32])     |
                        ({32{step[9]}}            & history_2[31:0])      |
                        ({32{step[12]}}           & history_3[63:32])     |
                        ({32{step[13]}}           & history_3[31:0]);
  assign format_shift = step[5] || step[6] ? gate_out_shift : gate_lag_in_shift;

  bf_output_formatter u_formatter (
    .clock  (pipeline_clock),
    .value  (format_value),
    .shift  (format_shift),
    .result (formatted)
  );

  // Operand registers
  always_ff @(posedge core_clk) begin
    if (step[3])
      a_real <= formatted;
    if (step[4])
      a_imag <= formatted;
    if (step[5] || step[10] || step[14])
      b_real <= formatted;
    if (step[6] || step[11] || step[15])
      b_imag <= formatted;
    if (step[7])
      out_real <= formatted;
  end

  assign beam_word_valid = step[8];
  assign beam_word       = {out_real, formatted};

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Lag 0 takes ar*ar and ai*ai at steps 5 and 6, because its imaginary part
  // is zero. Lag k takes ar*br, ai*bi, ai*br and ar*bi from step 3 + 4k on.
  assign left_imag = step[6] || step[8] || step[9] || step[12] || step[13] ||
                     step[16] || step[17];
  assign left      = left_imag ? a_imag : a_real;

  assign right = ({16{step[5]}} & a_real) |
                 ({16{step[6]}} & a_imag) |
                 ({16{step[7] || step[9] || step[11] || step[13] || step[15] || step[17]}} & b_real) |
                 ({16{step[8] || step[10] || step[12] || step[14] || step[16] || step[18]}} & b_imag);

  // The second product of each imaginary pair is negated, which makes every
  // pair a sum
  always_ff @(posedge pipeline_clock) begin
    left_held   <= left;
    right_held  <= right;
    negate_held <= step[10] || step[14] || step[18];
  end

  bf_lag_multiplier u_multiplier (
    .clock        (pipeline_clock),
    .left         (left_held),
    .right        (right_held),
    .negate       (negate_held),
    .product_low  (product_low),
    .product_high (product_high)
  );

  // --------------------------------------------------------------------------
  // Pair sums and output shift
  // --------------------------------------------------------------------------

  // Pairs are added part by part at steps 9, 12, 14, 16, 18, 20 and 22
  always_ff @(posedge pipeline_clock) begin
    held_low  <= product_low;
    held_high <= product_high;
    pair_low  <= 25'(held_low) + 25'(product_low);
    pair_high <= 25'(held_high) + 25'(product_high);
    pair      <= {25'($signed(pair_low[24:8])) + pair_high, pair_low[7:0]};
    shifted   <= pair >>> gate_lag_out_shift;
  end

  // --------------------------------------------------------------------------
  // Accumulator updates
  // --------------------------------------------------------------------------

  // The slice select leads the value by one step. Slice 1 (lag 0 imaginary)
  // is never updated and keeps its loaded value.
  assign update_value = shifted;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      update_select <= 8'd0;
    end else begin
      update_select[0] <= gate_accumulating && step[10];
      update_select[1] <= 1'b0;
      update_select[2] <= gate_accumulating && step[12] && gate_depth >= 2'd1;
      update_select[3] <= gate_accumulating && step[14] && gate_depth >= 2'd1;
      update_select[4] <= gate_accumulating && step[16] && gate_depth >= 2'd2;
      update_select[5] <= gate_accumulating && step[18] && gate_depth >= 2'd2;
      update_select[6] <= gate_accumulating && step[20] && gate_depth == 2'd3;
      update_select[7] <= gate_accumulating && step[22] && gate_depth == 2'd3;
    end
  end

  // Accumulator word access, with zeros loaded on a first pass
  assign access_enable = gate_accumulating && (step[8] || step[LAST_STEP]);
  assign access_write  = step[LAST_STEP];
  assign access_ram    = step[LAST_STEP] ? beam_late[5:3] : beam_held[5:3];
  assign access_row    = step[LAST_STEP] ? {beam_late[2:0], chain_gate} :
                                           {beam_held[2:0], chain_gate};
  assign access_clear  = gate_first_pass;

  assign gate_done = gate_accumulating && step[LAST_STEP] && beam_late == 6'd63;

endmodule
