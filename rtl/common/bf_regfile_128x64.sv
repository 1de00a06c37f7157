// ============================================================================
// bf_regfile_128x64.sv
// Wrapper for the 128x64 two-port register file
// ============================================================================

module bf_regfile_128x64 (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // Output register
  always_ff @(posedge clock)
    read_data <= macro_read_data;

endmodule
