// ============================================================================
// bf_lane_correct.sv
// Per-subarray complex gain and phase correction
// ============================================================================

module bf_lane_correct (
  input  logic               core_clock,
  input  logic               scan_en,
  input  logic               load,
  input  logic               shift,
  input  logic [7:0][31:0]   coefficients,
  input  logic [31:0]        sample,
  output logic signed [17:0] corrected_real,
  output logic signed [17:0] corrected_imag
);

  // --------------------------------------------------------------------------
  // Shadow copy
  // --------------------------------------------------------------------------

  // Loaded at the release and shifted once per sample. The coefficient of
  // the sample in the product stage is held as its Booth digits and its
  // imaginary part, and the shadow keeps the ones still to come.
  function automatic logic [23:0] booth_digits(input logic [15:0] multiplier);
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;

    for (int digit = 0; digit < 8; digit++) begin
      logic high;
      logic middle;
      logic low;

      high            = multiplier[2*digit+1];
      middle          = multiplier[2*digit];
      low             = digit == 0 ? 1'b0 : multiplier[2*digit-1];
      one[digit]      = middle ^ low;
      two[digit]      = (high && !middle && !low) || (!high && middle && low);
      negative[digit] = high;
    end
    return {one, two, negative};
  endfunction

  logic             shadow_clock;
  logic [6:0][31:0] shadow;
  logic [31:0]      next_coefficient;
  logic [23:0]      real_digits;
  logic [23:0]      imag_digits;
  logic [15:0]      gain_imag;

  bf_clock_gate u_shadow_gate (
    .clock       (core_clock),
    .enable      (load || shift),
    .test_enable (scan_en),
    .gated_clock (shadow_clock)
  );

  assign next_coefficient = load ? coefficients[0] : shadow[0];

  always_ff @(posedge shadow_clock) begin
    if (load)
      shadow <= coefficients[7:1];
    else
      shadow <= {32'd0, shadow[6:1]};
    real_digits <= booth_digits(next_coefficient[31:16]);
    imag_digits <= booth_digits(next_coefficient[15:0]);
    gain_imag   <= next_coefficient[15:0];
  end

  // --------------------------------------------------------------------------
  // Stage 1: Booth products in carry-save form
  // --------------------------------------------------------------------------

  // A 16x16 product with its carry chain does not fit in one cycle, so each
  // product leaves this stage as a sum and a carry vector (modulo 2^34).
  logic [15:0]        sample_real;
  logic [15:0]        sample_imag;
  logic [1:0][33:0]   real_by_real;
  logic [1:0][33:0]   inverse_imag_by_imag;
  logic [1:0][33:0]   real_by_imag;
  logic [1:0][33:0]   imag_by_real;

  assign sample_real = sample[31:16];
  assign sample_imag = sample[15:0];

  // xr*cr - xi*ci is formed as xr*cr + (~xi)*ci + ci
  bf_lane_multiply u_real_by_real (
    .multiplicand   (sample_real),
    .digit_one      (real_digits[23:16]),
    .digit_two      (real_digits[15:8]),
    .digit_negative (real_digits[7:0]),
    .product        (real_by_real)
  );

  bf_lane_multiply u_inverse_imag_by_imag (
    .multiplicand   (~sample_imag),
    .digit_one      (imag_digits[23:16]),
    .digit_two      (imag_digits[15:8]),
    .digit_negative (imag_digits[7:0]),
    .product        (inverse_imag_by_imag)
  );

  bf_lane_multiply u_real_by_imag (
    .multiplicand   (sample_real),
    .digit_one      (imag_digits[23:16]),
    .digit_two      (imag_digits[15:8]),
    .digit_negative (imag_digits[7:0]),
    .product        (real_by_imag)
  );

  bf_lane_multiply u_imag_by_real (
    .multiplicand   (sample_imag),
    .digit_one      (real_digits[23:16]),
    .digit_two      (real_digits[15:8]),
    .digit_negative (real_digits[7:0]),
    .product        (imag_by_real)
  );

  logic [3:0][33:0] real_terms;
  logic [3:0][33:0] imag_terms;
  logic [15:0]      gain_imag_offset;

  always_ff @(posedge core_clock) begin
    real_terms       <= {real_by_real, inverse_imag_by_imag};
    imag_terms       <= {real_by_imag, imag_by_real};
    gain_imag_offset <= {~gain_imag[15], gain_imag[14:0]};
  end

  // --------------------------------------------------------------------------
  // Stage 2: 4:2 compression with the rounding constant
  // --------------------------------------------------------------------------

  // Each product carries -2^16*21845 from its sign handling. The real part
  // adds ci as ci+2^15 (sign bit inverted) and removes the 2^15 here.
  localparam logic [33:0] REAL_CONSTANT = 34'(-64'sd2863267840 + 64'sd8192 - 64'sd32768);
  localparam logic [33:0] IMAG_CONSTANT = 34'(-64'sd2863267840 + 64'sd8192);

  logic [1:0][33:0] real_reduced;
  logic [1:0][33:0] imag_reduced;
  logic [1:0][33:0] real_pair;
  logic [1:0][33:0] imag_pair;

  bf_lane_compress #(.ROWS(6), .WIDTH(34)) u_real_compress (
    .rows ({real_terms, 34'(gain_imag_offset), REAL_CONSTANT}),
    .pair (real_reduced)
  );

  bf_lane_compress #(.ROWS(5), .WIDTH(34)) u_imag_compress (
    .rows ({imag_terms, IMAG_CONSTANT}),
    .pair (imag_reduced)
  );

  always_ff @(posedge core_clock) begin
    real_pair <= real_reduced;
    imag_pair <= imag_reduced;
  end

  // --------------------------------------------------------------------------
  // Stage 3: carry-propagate add and scaling
  // --------------------------------------------------------------------------

  logic signed [19:0] real_scaled;
  logic signed [19:0] imag_scaled;

  always_ff @(posedge core_clock) begin
    real_scaled <= 20'((real_pair[0] + real_pair[1]) >> 14);
    imag_scaled <= 20'((imag_pair[0] + imag_pair[1]) >> 14);
  end

  // --------------------------------------------------------------------------
  // Saturation to 18 bits
  // --------------------------------------------------------------------------

  // Left unregistered, since it is three gates deep and the FFT input adder
  // that follows is short
  localparam logic signed [19:0] MAXIMUM = 20'sd131071;
  localparam logic signed [19:0] MINIMUM = -20'sd131072;

  always_comb begin
    if (real_scaled > MAXIMUM)
      corrected_real = 18'(MAXIMUM);
    else if (real_scaled < MINIMUM)
      corrected_real = 18'(MINIMUM);
    else
      corrected_real = 18'(real_scaled);

    if (imag_scaled > MAXIMUM)
      corrected_imag = 18'(MAXIMUM);
    else if (imag_scaled < MINIMUM)
      corrected_imag = 18'(MINIMUM);
    else
      corrected_imag = 18'(imag_scaled);
  end

endmodule
