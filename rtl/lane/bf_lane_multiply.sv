// ============================================================================
// bf_lane_multiply.sv
// Radix-4 Booth 16x16 product in carry-save form
// ============================================================================

module bf_lane_multiply (
  input  logic [15:0]      multiplicand,
  input  logic [7:0]       digit_one,
  input  logic [7:0]       digit_two,
  input  logic [7:0]       digit_negative,
  output logic [1:0][33:0] product
);

  // --------------------------------------------------------------------------
  // Booth rows
  // --------------------------------------------------------------------------

  // Row k holds the digit times the multiplicand as a 17-bit value r, stored
  // as r+2^16 (sign bit inverted) so that no row needs sign extension. The
  // caller adds the sum of the removed offsets, -2^16*21845. A negative digit
  // is the inverted row plus one, and that one sits in the two free low bits
  // of the next row.
  logic [16:0]      extended;
  logic [8:0][33:0] rows;

  assign extended = {multiplicand[15], multiplicand};

  always_comb begin
    rows = '0;
    for (int digit = 0; digit < 8; digit++) begin
      logic [16:0] selected;
      logic [16:0] signed_row;

      selected    = ({17{digit_one[digit]}} & extended)
                  | ({17{digit_two[digit]}} & {extended[15:0], 1'b0});
      signed_row  = selected ^ {17{digit_negative[digit]}};
      rows[digit] = 34'({~signed_row[16], signed_row[15:0]}) << (2 * digit);
      if (digit > 0)
        rows[digit] |= 34'(digit_negative[digit-1]) << (2 * digit - 2);
    end
    rows[8] = 34'(digit_negative[7]) << 14;
  end

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------

  bf_lane_compress #(.ROWS(9), .WIDTH(34)) u_compress (
    .rows (rows),
    .pair (product)
  );

endmodule
