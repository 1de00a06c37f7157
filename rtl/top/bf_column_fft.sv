// ============================================================================
// bf_column_fft.sv
// Streaming 8-point column FFT and beam serializer
// ============================================================================

module bf_column_fft (
  input  logic               clock,

  // Pairs (n, n + 4) in phases 0..3 of each eight-cycle column
  input  logic signed [22:0] upper_real,
  input  logic signed [22:0] upper_imag,
  input  logic signed [22:0] lower_real,
  input  logic signed [22:0] lower_imag,
  input  logic [2:0]         column_phase,

  // One beam per cycle, ky in the order 0, 4, 2, 6, 1, 5, 3, 7
  output logic signed [24:0] beam_real,
  output logic signed [24:0] beam_imag
);

  // Stage widths follow the bound of the full 64-point transform of 18-bit
  // corrected samples, 64 * sqrt(2) * 2^17 < 2^24.
  localparam int WIDTH_1 = 23;
  localparam int WIDTH_2 = 24;
  localparam int WIDTH_3 = 25;

  // ==========================================================================
  // Stage 1: pairs (n, n + 4), twiddle W8^n
  // ==========================================================================

  logic signed [WIDTH_1-1:0] sum_real;
  logic signed [WIDTH_1-1:0] sum_imag;
  logic signed [WIDTH_1-1:0] difference_real;
  logic signed [WIDTH_1-1:0] difference_imag;
  logic signed [WIDTH_1-1:0] negated_real;

  logic signed [WIDTH_1-1:0] line_real;
  logic signed [WIDTH_1-1:0] line_imag;
  logic                      line_rotate;

  logic signed [WIDTH_1:0]   rotate_real;
  logic signed [WIDTH_1:0]   rotate_imag;
  logic                      rotate_1;

  logic [38:0]               twiddle_sum_real;
  logic [38:0]               twiddle_carry_real;
  logic [38:0]               twiddle_sum_imag;
  logic [38:0]               twiddle_carry_imag;
  logic [38:0]               partial_sum_real;
  logic [38:0]               partial_carry_real;
  logic [38:0]               partial_sum_imag;
  logic [38:0]               partial_carry_imag;

  logic signed [WIDTH_1-1:0] twiddled_real;
  logic signed [WIDTH_1-1:0] twiddled_imag;

  logic signed [WIDTH_1-1:0] stage_1_real;
  logic signed [WIDTH_1-1:0] stage_1_imag;
  logic [1:0]                stage_1_phase;

  // Butterfly
  assign sum_real        = upper_real + lower_real;
  assign sum_imag        = upper_imag + lower_imag;
  assign difference_real = upper_real - lower_real;
  assign difference_imag = upper_imag - lower_imag;
  assign negated_real    = lower_real - upper_real;

  // n = 2 and n = 3 take -j here, (a + jb)(-j) = b - ja. Since W8^3 = W8^1 (-j),
  // n = 3 then takes R(a + b), R(b - a) like n = 1, which is exactly R(b - a),
  // R(-(a + b)) of its own difference.
  always_ff @(posedge clock) begin
    line_rotate <= column_phase[0];
    if (column_phase[1]) begin
      line_real <= difference_imag;
      line_imag <= negated_real;
    end else begin
      line_real <= difference_real;
      line_imag <= difference_imag;
    end
  end

  // Twiddle operands
  always_ff @(posedge clock) begin
    rotate_1 <= line_rotate;
    if (line_rotate) begin
      rotate_real <= line_real + line_imag;
      rotate_imag <= line_imag - line_real;
    end else begin
      rotate_real <= (WIDTH_1+1)'(line_real);
      rotate_imag <= (WIDTH_1+1)'(line_imag);
    end
  end

  // R(z) = (z * 23170 + 2^14) >>> 15 with 23170 = 2^14 + 2^12 + 2^11 + 2^9 +
  // 2^7 + 2^1, summed in carry-save form. A value that is passed through is
  // held as z * 2^15 so the final add treats both cases alike.
  bf_twiddle_product u_twiddle_real (
    .value (rotate_real),
    .sum   (twiddle_sum_real),
    .carry (twiddle_carry_real)
  );

  bf_twiddle_product u_twiddle_imag (
    .value (rotate_imag),
    .sum   (twiddle_sum_imag),
    .carry (twiddle_carry_imag)
  );

  always_ff @(posedge clock) begin
    if (rotate_1) begin
      partial_sum_real   <= twiddle_sum_real;
      partial_carry_real <= twiddle_carry_real;
      partial_sum_imag   <= twiddle_sum_imag;
      partial_carry_imag <= twiddle_carry_imag;
    end else begin
      partial_sum_real   <= {24'(rotate_real), 15'd0};
      partial_carry_real <= '0;
      partial_sum_imag   <= {24'(rotate_imag), 15'd0};
      partial_carry_imag <= '0;
    end
  end

  // Final add
  always_ff @(posedge clock) begin
    twiddled_real <= WIDTH_1'((partial_sum_real + partial_carry_real) >> 15);
    twiddled_imag <= WIDTH_1'((partial_sum_imag + partial_carry_imag) >> 15);
  end

  // The four-stage twiddle pipeline is the stage's delay line: u[n] leaves in
  // phase n, and v[n] in phase n + 4
  always_ff @(posedge clock) begin
    stage_1_phase <= column_phase[1:0];
    if (!column_phase[2]) begin
      stage_1_real <= sum_real;
      stage_1_imag <= sum_imag;
    end else begin
      stage_1_real <= twiddled_real;
      stage_1_imag <= twiddled_imag;
    end
  end

  // ==========================================================================
  // Stage 2: pairs (n, n + 2) within each half, twiddle W4^n
  // ==========================================================================

  logic signed [WIDTH_2-1:0] input_2_real;
  logic signed [WIDTH_2-1:0] input_2_imag;
  logic signed [WIDTH_2-1:0] delay_2_real [2];
  logic signed [WIDTH_2-1:0] delay_2_imag [2];
  logic signed [WIDTH_2-1:0] sum_2_real;
  logic signed [WIDTH_2-1:0] sum_2_imag;
  logic signed [WIDTH_2-1:0] difference_2_real;
  logic signed [WIDTH_2-1:0] difference_2_imag;
  logic signed [WIDTH_2-1:0] negated_2_real;
  logic signed [WIDTH_2-1:0] feed_2_real;
  logic signed [WIDTH_2-1:0] feed_2_imag;
  logic signed [WIDTH_2-1:0] stage_2_real;
  logic signed [WIDTH_2-1:0] stage_2_imag;
  logic                      stage_2_odd;

  assign input_2_real = WIDTH_2'(stage_1_real);
  assign input_2_imag = WIDTH_2'(stage_1_imag);

  // Positions 0 and 1 of a half load the line, positions 2 and 3 combine.
  // W4^1 = -j is folded into the difference of position 3.
  assign sum_2_real        = delay_2_real[1] + input_2_real;
  assign sum_2_imag        = delay_2_imag[1] + input_2_imag;
  assign difference_2_real = delay_2_real[1] - input_2_real;
  assign difference_2_imag = delay_2_imag[1] - input_2_imag;
  assign negated_2_real    = input_2_real - delay_2_real[1];

  always_comb begin
    case (stage_1_phase)
      2'd2: begin
        feed_2_real = difference_2_real;
        feed_2_imag = difference_2_imag;
      end
      2'd3: begin
        feed_2_real = difference_2_imag;
        feed_2_imag = negated_2_real;
      end
      default: begin
        feed_2_real = input_2_real;
        feed_2_imag = input_2_imag;
      end
    endcase
  end

  // Line and output
  always_ff @(posedge clock) begin
    delay_2_real[0] <= feed_2_real;
    delay_2_imag[0] <= feed_2_imag;
    delay_2_real[1] <= delay_2_real[0];
    delay_2_imag[1] <= delay_2_imag[0];
    stage_2_odd     <= stage_1_phase[0];
    if (stage_1_phase[1]) begin
      stage_2_real <= sum_2_real;
      stage_2_imag <= sum_2_imag;
    end else begin
      stage_2_real <= delay_2_real[1];
      stage_2_imag <= delay_2_imag[1];
    end
  end

  // ==========================================================================
  // Stage 3: adjacent pairs
  // ==========================================================================

  logic signed [WIDTH_3-1:0] input_3_real;
  logic signed [WIDTH_3-1:0] input_3_imag;
  logic signed [WIDTH_3-1:0] delay_3_real;
  logic signed [WIDTH_3-1:0] delay_3_imag;
  logic signed [WIDTH_3-1:0] sum_3_real;
  logic signed [WIDTH_3-1:0] sum_3_imag;
  logic signed [WIDTH_3-1:0] difference_3_real;
  logic signed [WIDTH_3-1:0] difference_3_imag;

  assign input_3_real = WIDTH_3'(stage_2_real);
  assign input_3_imag = WIDTH_3'(stage_2_imag);

  // Butterfly
  assign sum_3_real        = delay_3_real + input_3_real;
  assign sum_3_imag        = delay_3_imag + input_3_imag;
  assign difference_3_real = delay_3_real - input_3_real;
  assign difference_3_imag = delay_3_imag - input_3_imag;

  // Line and output
  always_ff @(posedge clock) begin
    if (stage_2_odd) begin
      delay_3_real <= difference_3_real;
      delay_3_imag <= difference_3_imag;
      beam_real    <= sum_3_real;
      beam_imag    <= sum_3_imag;
    end else begin
      delay_3_real <= input_3_real;
      delay_3_imag <= input_3_imag;
      beam_real    <= delay_3_real;
      beam_imag    <= delay_3_imag;
    end
  end

endmodule
