// ============================================================================
// bf_product_pair.sv
// Booth product pair and constant in carry-save form
// ============================================================================

module bf_product_pair #(
  parameter int         X_WIDTH = 25,
  parameter int         DIGITS  = 7,
  parameter int         WIDTH   = 40,
  parameter bit         NEGATE  = 1'b0,
  parameter logic [WIDTH-1:0] ROUND = '0
) (
  // first = first_x * first_y, second = second_x * second_y, each y given as
  // radix-4 Booth digits (negative, once, twice)
  input  logic signed [X_WIDTH-1:0] first_x,
  input  logic [DIGITS-1:0]         first_negative,
  input  logic [DIGITS-1:0]         first_once,
  input  logic [DIGITS-1:0]         first_twice,
  input  logic signed [X_WIDTH-1:0] second_x,
  input  logic [DIGITS-1:0]         second_negative,
  input  logic [DIGITS-1:0]         second_once,
  input  logic [DIGITS-1:0]         second_twice,

  // first +/- second + ROUND, modulo 2^WIDTH
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  localparam int ROW_WIDTH = X_WIDTH + 1;
  localparam int ROWS      = 2 * DIGITS + 3;

  // Each row's sign bit is inverted and -2^(sign position) is gathered here,
  // which replaces the sign extension of every row
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = ROUND;
    for (int digit = 0; digit < DIGITS; digit++)
      value = value - (WIDTH'(2) << (2 * digit + ROW_WIDTH - 1));
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = constant_row();

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [DIGITS-1:0]          second_sign;

  // A negated digit of zero gives an all-ones row and a correction of one,
  // which is still zero
  assign second_sign = NEGATE ? ~second_negative : second_negative;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  function automatic logic [WIDTH-1:0] booth_row(logic signed [X_WIDTH-1:0] x, logic negative,
                                                 logic once, logic twice, int digit);
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] selected;
    magnitude = once ? ROW_WIDTH'(x) : (twice ? {x, 1'b0} : '0);
    selected  = negative ? ~magnitude : magnitude;
    return WIDTH'({~selected[ROW_WIDTH-1], selected[ROW_WIDTH-2:0]}) << (2 * digit);
  endfunction

  function automatic logic [WIDTH-1:0] correction_row(logic [DIGITS-1:0] negative);
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      value[2*digit] = negative[digit];
    return value;
  endfunction

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit]          = booth_row(first_x, first_negative[digit], first_once[digit],
                                       first_twice[digit], digit);
      rows[DIGITS + digit] = booth_row(second_x, second_sign[digit], second_once[digit],
                                       second_twice[digit], digit);
    end
    rows[2*DIGITS]     = correction_row(first_negative);
    rows[2*DIGITS + 1] = correction_row(second_sign);
    rows[2*DIGITS + 2] = CONSTANT;
  end

  // ==========================================================================
  // Reduction
  // ==========================================================================

  bf_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
