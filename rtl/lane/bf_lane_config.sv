// ============================================================================
// bf_lane_config.sv
// Coefficient registers and lane configuration port
// ============================================================================

module bf_lane_config (
  input  logic            core_clock,
  input  logic            core_reset_n,
  input  logic            scan_en,

  // Configuration port
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [3:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic [31:0]     cfg_rdata,

  // Status fields
  input  logic            link_locked,
  input  logic            slip,
  input  logic            eb_error,
  input  logic [5:0]      occupancy,

  output logic [7:0][31:0] coefficients
);

  localparam logic [31:0] UNITY = 32'h4000_0000;

  // --------------------------------------------------------------------------
  // Registered inputs
  // --------------------------------------------------------------------------

  logic        write_q;
  logic [3:0]  address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge core_clock) begin
    write_q      <= cfg_valid && cfg_write;
    address_q    <= cfg_addr;
    write_data_q <= cfg_wdata;
  end

  // --------------------------------------------------------------------------
  // COEF registers
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < 8; index++) begin : g_coefficient
    logic        coefficient_clock;
    logic [31:0] coefficient;

    // Reset needs the clock too, since every reset is synchronous
    bf_clock_gate u_gate (
      .clock       (core_clock),
      .enable      (!core_reset_n || (write_q && address_q == 4'(index))),
      .test_enable (scan_en),
      .gated_clock (coefficient_clock)
    );

    always_ff @(posedge coefficient_clock) begin
      if (!core_reset_n)
        coefficient <= UNITY;
      else
        coefficient <= write_data_q;
    end

    assign coefficients[index] = coefficient;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] lane_status;

  assign lane_status = {18'd0, occupancy, 5'd0, eb_error, slip, link_locked};

  // A write shows on cfg_rdata in the same cycle as its new value takes effect
  always_ff @(posedge core_clock) begin
    if (address_q[3])
      cfg_rdata <= address_q[2:0] == 3'd0 ? lane_status : 32'd0;
    else if (write_q)
      cfg_rdata <= write_data_q;
    else
      cfg_rdata <= coefficients[address_q[2:0]];
  end

endmodule
