// ============================================================================
// bf_carry_save_tree.sv
// Wallace tree of 3:2 compressors
// ============================================================================

module bf_carry_save_tree #(
  parameter int ROWS  = 8,
  parameter int WIDTH = 40
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of compressor levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ==========================================================================
  // Levels
  // ==========================================================================

  // Sums are taken modulo 2^WIDTH, so the carry out of the top bit is dropped
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a        = g_level[level-1].row[3*group];
        assign b        = g_level[level-1].row[3*group+1];
        assign c        = g_level[level-1].row[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) |
                          (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_pass
        assign row[2*GROUPS+rest-3*GROUPS] = g_level[level-1].row[rest];
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
