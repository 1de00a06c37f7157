// ============================================================================
// bf_lane_rotate.sv
// Odd eighth-turn twiddles of the row FFT
// ============================================================================

module bf_lane_rotate (
  input  logic               core_clock,
  input  logic signed [18:0] in_real,
  input  logic signed [18:0] in_imag,
  input  logic               third_power,
  output logic signed [19:0] out_real,
  output logic signed [19:0] out_imag
);

  // R(z) = (z*23170 + 2^14) >>> 15 with 1/sqrt(2) in Q15.
  // W8^1: (R(a+b), R(b-a)), W8^3: (R(b-a), R(-(a+b))), each z taken whole
  // because R(-z) differs from -R(z).

  // --------------------------------------------------------------------------
  // Stage 1: twiddle arguments
  // --------------------------------------------------------------------------

  // -(a+b) is kept as ~(a+b), and its one is added as 23170 in stage 2,
  // to avoid a negation carry chain behind the adder
  logic [19:0] argument_real;
  logic [19:0] argument_imag;
  logic        imag_inverted;

  always_ff @(posedge core_clock) begin
    imag_inverted <= third_power;
    if (third_power) begin
      argument_real <= 20'(in_imag) - 20'(in_real);
      argument_imag <= ~(20'(in_real) + 20'(in_imag));
    end else begin
      argument_real <= 20'(in_real) + 20'(in_imag);
      argument_imag <= 20'(in_imag) - 20'(in_real);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: constant products in carry-save form
  // --------------------------------------------------------------------------

  // 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1. The argument enters as
  // z+2^19 (sign bit inverted), and the constant row removes 2^19*23170.
  localparam logic [35:0] ROUNDING          = 36'(64'sd16384 - 64'sd12147752960);
  localparam logic [35:0] ROUNDING_INVERTED = 36'(64'sd16384 - 64'sd12147752960 + 64'sd23170);

  function automatic logic [6:0][35:0] product_rows(input logic [19:0] argument, input logic [35:0] constant);
    logic [35:0] offset;

    offset = 36'({~argument[19], argument[18:0]});
    return {offset << 14, offset << 12, offset << 11, offset << 9, offset << 7, offset << 1, constant};
  endfunction

  logic [1:0][35:0] real_reduced;
  logic [1:0][35:0] imag_reduced;
  logic [1:0][35:0] real_pair;
  logic [1:0][35:0] imag_pair;

  bf_lane_compress #(.ROWS(7), .WIDTH(36)) u_real_compress (
    .rows (product_rows(argument_real, ROUNDING)),
    .pair (real_reduced)
  );

  bf_lane_compress #(.ROWS(7), .WIDTH(36)) u_imag_compress (
    .rows (product_rows(argument_imag, imag_inverted ? ROUNDING_INVERTED : ROUNDING)),
    .pair (imag_reduced)
  );

  always_ff @(posedge core_clock) begin
    real_pair <= real_reduced;
    imag_pair <= imag_reduced;
  end

  // --------------------------------------------------------------------------
  // Stage 3: carry-propagate add and scaling
  // --------------------------------------------------------------------------

  // The result fits 20 bits, so bit 35 of the sum is a copy of bit 34
  always_ff @(posedge core_clock) begin
    out_real <= 20'((real_pair[0] + real_pair[1]) >> 15);
    out_imag <= 20'((imag_pair[0] + imag_pair[1]) >> 15);
  end

endmodule
