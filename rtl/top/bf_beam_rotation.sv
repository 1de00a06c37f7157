// ============================================================================
// bf_beam_rotation.sv
// Phase table, its register port and beam rotation
// ============================================================================

module bf_beam_rotation (
  input  logic               clock,
  input  logic               reset,
  input  logic               scan_en,

  // Table read for the beam three cycles ahead
  input  logic               table_read,
  input  logic [5:0]         table_beam,

  // Register port
  input  logic               phase_request,
  input  logic               phase_write,
  input  logic [5:0]         phase_address,
  input  logic [27:0]        phase_write_data,
  output logic               phase_ready,
  output logic [27:0]        phase_read_data,

  // Beam in, rotated beam two cycles later
  input  logic signed [24:0] beam_real,
  input  logic signed [24:0] beam_imag,
  output logic signed [26:0] rotated_real,
  output logic signed [26:0] rotated_imag
);

  // ==========================================================================
  // Phase table
  // ==========================================================================

  logic        access_now;
  logic        access_wait;
  logic        access_done;
  logic        table_enable;
  logic [5:0]  table_address;
  logic [27:0] table_data;
  logic        capture_clock;

  // Register accesses take the cycles in which no beam reads the table, which
  // are the four idle cycles of each snapshot while aligned. A new request is
  // taken only after the previous phase_ready, since the requester holds its
  // request until it sees that pulse.
  assign access_now    = phase_request && !reset && !table_read && !access_wait && !access_done &&
                         !phase_ready;
  assign table_enable  = table_read || access_now;
  assign table_address = table_read ? table_beam : phase_address;

  bf_ram_64x28 u_table (
    .clock        (clock),
    .enable       (table_enable),
    .write_enable (access_now && phase_write),
    .address      (table_address),
    .write_data   (phase_write_data),
    .read_data    (table_data)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      access_wait <= 1'b0;
      access_done <= 1'b0;
      phase_ready <= 1'b0;
    end else begin
      access_wait <= access_now;
      access_done <= access_wait;
      phase_ready <= access_done;
    end
  end

  bf_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock)
    phase_read_data <= table_data;

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // The table is read three cycles ahead of the beam. Its word is recoded to
  // radix-4 Booth digits in the cycle before the products, so the product
  // stage holds only digit selection and the compressor tree.
  localparam int DIGITS = 7;

  typedef struct packed {
    logic [DIGITS-1:0] negative;
    logic [DIGITS-1:0] once;
    logic [DIGITS-1:0] twice;
  } digits_t;

  function automatic digits_t booth_digits(logic [13:0] factor);
    logic [14:0] bits;
    digits_t     digits;
    bits = {factor, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      digits.negative[digit] = bits[2*digit+2];
      digits.once[digit]   = bits[2*digit+1] ^ bits[2*digit];
      digits.twice[digit]   = (bits[2*digit+2] && !bits[2*digit+1] && !bits[2*digit]) ||
                               (!bits[2*digit+2] && bits[2*digit+1] && bits[2*digit]);
    end
    return digits;
  endfunction

  digits_t            cos_digits;
  digits_t            sin_digits;
  logic [39:0]        real_sum;
  logic [39:0]        real_carry;
  logic [39:0]        imag_sum;
  logic [39:0]        imag_carry;
  logic [39:0]        real_sum_q;
  logic [39:0]        real_carry_q;
  logic [39:0]        imag_sum_q;
  logic [39:0]        imag_carry_q;

  // Booth recoding
  always_ff @(posedge clock) begin
    cos_digits <= booth_digits(table_data[27:14]);
    sin_digits <= booth_digits(table_data[13:0]);
  end

  // r = br*c - bi*s + 2^11
  bf_product_pair #(
    .X_WIDTH (25),
    .DIGITS  (DIGITS),
    .WIDTH   (40),
    .NEGATE  (1'b1),
    .ROUND   (40'd2048)
  ) u_real (
    .first_x         (beam_real),
    .first_negative  (cos_digits.negative),
    .first_once    (cos_digits.once),
    .first_twice    (cos_digits.twice),
    .second_x        (beam_imag),
    .second_negative (sin_digits.negative),
    .second_once   (sin_digits.once),
    .second_twice   (sin_digits.twice),
    .sum             (real_sum),
    .carry           (real_carry)
  );

  // i = br*s + bi*c + 2^11
  bf_product_pair #(
    .X_WIDTH (25),
    .DIGITS  (DIGITS),
    .WIDTH   (40),
    .NEGATE  (1'b0),
    .ROUND   (40'd2048)
  ) u_imag (
    .first_x         (beam_real),
    .first_negative  (sin_digits.negative),
    .first_once    (sin_digits.once),
    .first_twice    (sin_digits.twice),
    .second_x        (beam_imag),
    .second_negative (cos_digits.negative),
    .second_once   (cos_digits.once),
    .second_twice   (cos_digits.twice),
    .sum             (imag_sum),
    .carry           (imag_carry)
  );

  // Carry-save products
  always_ff @(posedge clock) begin
    real_sum_q   <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q   <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // Final add and >>> 12
  always_ff @(posedge clock) begin
    rotated_real <= 27'((real_sum_q + real_carry_q) >> 12);
    rotated_imag <= 27'((imag_sum_q + imag_carry_q) >> 12);
  end

endmodule
