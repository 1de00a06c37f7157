// ============================================================================
// bf_twiddle_product.sv
// Product by 23170 plus 2^14 in carry-save form
// ============================================================================

module bf_twiddle_product (
  input  logic signed [23:0] value,
  output logic [38:0]        sum,
  output logic [38:0]        carry
);

  // 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1. The result fits 39 bits
  // signed, so the rows are summed modulo 2^39.
  localparam int SHIFTS     = 6;
  localparam int SHIFT [6]  = '{14, 12, 11, 9, 7, 1};

  // Each row's sign bit is inverted and -2^(sign position) is gathered into
  // the constant row with the rounding term
  function automatic logic [38:0] constant_row();
    logic [38:0] constant;
    constant = 39'd16384;
    for (int term = 0; term < SHIFTS; term++)
      constant = constant - (39'd1 << (SHIFT[term] + 23));
    return constant;
  endfunction

  logic [SHIFTS:0][38:0] rows;

  always_comb begin
    for (int term = 0; term < SHIFTS; term++)
      rows[term] = 39'({!value[23], value[22:0]}) << SHIFT[term];
    rows[SHIFTS] = constant_row();
  end

  bf_carry_save_tree #(
    .ROWS  (SHIFTS + 1),
    .WIDTH (39)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
