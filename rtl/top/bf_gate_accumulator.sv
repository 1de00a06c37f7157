// ============================================================================
// bf_gate_accumulator.sv
// Gate sums in the double-buffered gate-sum RAM
// ============================================================================

module bf_gate_accumulator (
  input  logic               clock,

  // Read stage, two cycles before the add
  input  logic               read_valid,
  input  logic               read_first,
  input  logic [6:0]         read_address,

  // Add stage
  input  logic               add_first,
  input  logic signed [26:0] rotated_real,
  input  logic signed [26:0] rotated_imag,

  // Write stage
  input  logic               write_valid,
  input  logic [6:0]         write_address,
  output logic [63:0]        sum,

  // Drain reads in the free cycles of the read port
  input  logic               drain_request,
  input  logic [6:0]         drain_address,
  output logic               drain_grant,
  output logic [63:0]        read_data
);

  logic        accumulate_read;
  logic [31:0] previous_real;
  logic [31:0] previous_imag;

  // --------------------------------------------------------------------------
  // Read port schedule
  // --------------------------------------------------------------------------

  // The first snapshot of a gate writes without reading, so the port is free
  // for the drain during that whole snapshot and in the idle cycles of others
  assign accumulate_read = read_valid && !read_first;
  assign drain_grant     = drain_request && !accumulate_read;

  bf_regfile_128x64 u_sums (
    .clock         (clock),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (sum),
    .read_enable   (accumulate_read || drain_request),
    .read_address  (accumulate_read ? read_address : drain_address),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Add
  // --------------------------------------------------------------------------

  // Sums wrap at 32 bits. 32 snapshots of 27-bit beams cannot reach 2^31.
  assign previous_real = add_first ? 32'd0 : read_data[63:32];
  assign previous_imag = add_first ? 32'd0 : read_data[31:0];

  always_ff @(posedge clock) begin
    sum[63:32] <= previous_real + 32'(rotated_real);
    sum[31:0]  <= previous_imag + 32'(rotated_imag);
  end

endmodule
