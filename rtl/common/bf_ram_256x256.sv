// ============================================================================
// bf_ram_256x256.sv
// Wrapper for the 256x256 single-port RAM
// ============================================================================

module bf_ram_256x256 (
  input  logic         clock,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_read_data;

  fakeram7_256x256 u_macro (
    .clk    (clock),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in (address),
    .wd_in  (write_data),
    .rd_out (macro_read_data)
  );

  // Output register
  always_ff @(posedge clock)
    read_data <= macro_read_data;

endmodule
