// ============================================================================
// bf_lag_accumulators.sv
// Lag accumulator RAMs with the saturating word update
// ============================================================================

module bf_lag_accumulators (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               scan_en,

  // RAM access
  input  logic               access_enable,
  input  logic               access_write,
  input  logic [2:0]         access_ram,
  input  logic [7:0]         access_row,
  input  logic               access_clear,

  // Word update: slice select one cycle ahead of the value
  input  logic [7:0]         update_select,
  input  logic signed [32:0] update_value,
  output logic               saturated,

  // Word read, one-hot slice select
  input  logic [7:0]         read_select,
  output logic [31:0]        read_data
);

  logic [31:0]        word [8];
  logic [255:0]       word_flat;
  logic [255:0]       ram_data [8];
  logic [7:0]         sum_select;
  logic [7:0]         write_select;
  logic signed [31:0] base;
  logic        [16:0] low_sum;
  logic signed [17:0] high_sum_0;
  logic signed [17:0] high_sum_1;
  logic signed [17:0] high_sum;
  logic [1:0]         capture_valid;
  logic [2:0]         capture_ram;
  logic               capture_clear;
  logic [7:0]         capture_select;
  logic [255:0]       captured;
  logic [7:0]         slice_select;
  logic signed [31:0] selected;
  logic               clamp;
  logic [31:0]        updated;

  // --------------------------------------------------------------------------
  // RAMs
  // --------------------------------------------------------------------------

  for (genvar slice = 0; slice < 8; slice++) begin : g_flat
    assign word_flat[32*slice +: 32] = word[slice];
  end

  for (genvar ram = 0; ram < 8; ram++) begin : g_ram
    bf_ram_256x256 u_ram (
      .clock        (core_clk),
      .enable       (access_enable && access_ram == 3'(ram)),
      .write_enable (access_write),
      .address      (access_row),
      .write_data   (word_flat),
      .read_data    (ram_data[ram])
    );
  end

  // --------------------------------------------------------------------------
  // Capture two cycles after a read
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset)
      capture_valid <= 2'b00;
    else
      capture_valid <= {capture_valid[0], access_enable && !access_write};
  end

  // One-hot select of the RAM that was read, all zero for a cleared word and
  // outside a capture, so the capture and update paths can simply be ORed
  always_ff @(posedge core_clk) begin
    capture_ram   <= access_ram;
    capture_clear <= access_clear;
    if (capture_valid[0] && !capture_clear)
      capture_select <= 8'd1 << capture_ram;
    else
      capture_select <= 8'd0;
  end

  // The macro holds its output until its next read, and read_data follows it
  always_comb begin
    captured = 256'd0;
    for (int ram = 0; ram < 8; ram++)
      captured = captured | ({256{capture_select[ram]}} & ram_data[ram]);
  end

  // --------------------------------------------------------------------------
  // Saturating update
  // --------------------------------------------------------------------------

  // Three stages: select the base slice, add both halves (the high half for
  // either carry), then pick the high half and clamp into the word. A 34-bit
  // add in one piece takes most of a cycle at the slow corner.
  assign slice_select = update_select | read_select;

  always_comb begin
    selected = 32'd0;
    for (int slice = 0; slice < 8; slice++)
      selected = selected | ({32{slice_select[slice]}} & word[slice]);
  end

  assign read_data = selected;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sum_select   <= 8'd0;
      write_select <= 8'd0;
    end else begin
      sum_select   <= update_select;
      write_select <= sum_select;
    end
  end

  always_ff @(posedge core_clk) begin
    base       <= selected;
    low_sum    <= {1'b0, base[15:0]} + {1'b0, update_value[15:0]};
    high_sum_0 <= 18'($signed(base[31:16])) + 18'($signed(update_value[32:16]));
    high_sum_1 <= 18'($signed(base[31:16])) + 18'($signed(update_value[32:16])) + 18'd1;
  end

  assign high_sum = low_sum[16] ? high_sum_1 : high_sum_0;
  assign clamp    = high_sum[17:15] != {3{high_sum[17]}};

  always_comb begin
    if (!clamp)
      updated = {high_sum[15:0], low_sum[15:0]};
    else if (high_sum[17])
      updated = 32'h8000_0000;
    else
      updated = 32'h7FFF_FFFF;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      saturated <= 1'b0;
    else
      saturated <= |write_select && clamp;
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic        slice_clock;
    logic [31:0] slice_value;

    bf_clock_gate u_slice_gate (
      .clock       (core_clk),
      .enable      (capture_valid[1] || write_select[slice]),
      .test_enable (scan_en),
      .gated_clock (slice_clock)
    );

    always_ff @(posedge slice_clock)
      slice_value <= captured[32*slice +: 32] | ({32{!capture_valid[1]}} & updated);

    assign word[slice] = slice_value;
  end

endmodule
