// ============================================================================
// bf_lag_multiplier.sv
// Two-stage radix-4 Booth multiplier, 16 x 16 signed
// ============================================================================

module bf_lag_multiplier (
  input  logic               clock,
  input  logic signed [15:0] left,
  input  logic signed [15:0] right,
  input  logic               negate,
  output logic signed [23:0] product_low,
  output logic signed [23:0] product_high
);

  // The result is (negate ? -1 : 1) * left * right, delivered as
  // product_low + 256 * product_high, so that the final 32-bit add can be
  // merged into the following pair sum. Each half is the product of left
  // with four Booth digits, reduced to carry-save form in the first stage
  // and added in the second. Negation flips the sign of every digit.
  logic [16:0] code;
  logic [23:0] rows  [2][4];
  logic [23:0] signs [2];
  logic [23:0] level_sum   [2][3];
  logic [23:0] level_carry [2][3];
  logic [23:0] sum_vector   [2];
  logic [23:0] carry_vector [2];

  assign code = {right, 1'b0};

  // --------------------------------------------------------------------------
  // Booth rows
  // --------------------------------------------------------------------------

  // A negative row is its inverse, with the missing one in the sign vector
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      signs[half] = 24'd0;
      for (int digit = 0; digit < 4; digit++) begin
        logic [2:0]         bits;
        logic signed [16:0] magnitude;
        logic               minus;

        bits = code[8*half + 2*digit +: 3];
        case (bits)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = 17'(left);
          3'b011, 3'b100:                 magnitude = 17'(left) <<< 1;
          default:                        magnitude = 17'd0;
        endcase
        minus = bits[2] ^ negate;

        rows[half][digit]      = (24'(magnitude) ^ {24{minus}}) << (2*digit);
        signs[half][2*digit]   = minus;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      level_sum[half][0]   = rows[half][0] ^ rows[half][1] ^ rows[half][2];
      level_carry[half][0] = ((rows[half][0] & rows[half][1]) |
                              (rows[half][0] & rows[half][2]) |
                              (rows[half][1] & rows[half][2])) << 1;
      level_sum[half][1]   = rows[half][3] ^ signs[half] ^ level_sum[half][0];
      level_carry[half][1] = ((rows[half][3] & signs[half]) |
                              (rows[half][3] & level_sum[half][0]) |
                              (signs[half] & level_sum[half][0])) << 1;
      level_sum[half][2]   = level_carry[half][0] ^ level_sum[half][1] ^ level_carry[half][1];
      level_carry[half][2] = ((level_carry[half][0] & level_sum[half][1]) |
                              (level_carry[half][0] & level_carry[half][1]) |
                              (level_sum[half][1] & level_carry[half][1])) << 1;
    end
  end

  always_ff @(posedge clock) begin
    for (int half = 0; half < 2; half++) begin
      sum_vector[half]   <= level_sum[half][2];
      carry_vector[half] <= level_carry[half][2];
    end
  end

  // --------------------------------------------------------------------------
  // Carry-propagate adds
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    product_low  <= sum_vector[0] + carry_vector[0];
    product_high <= sum_vector[1] + carry_vector[1];
  end

endmodule
