// ============================================================================
// bf_registers.sv
// Configuration registers and AXI4-Lite port
// ============================================================================

module bf_registers (
  input  logic         axi_clk,
  input  logic         axi_reset,
  input  logic         core_clk,
  input  logic         core_reset,

  // AXI4-Lite
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Status sources
  input  logic [7:0]   lane_locked,
  input  logic         aligned,
  input  logic         dump_active,
  input  logic         align_lost,
  input  logic         lag_saturated,
  input  logic [7:0]   lane_eb_error,
  input  logic         profile_error,
  input  logic         gate_sent,
  input  logic         dump_done,

  // Control
  output logic         run,
  output logic [7:0]   link_reset,
  output logic [5:0]   gates,
  output logic [15:0]  integration,
  output logic [4:0]   out_shift,
  output logic [4:0]   lag_in_shift,
  output logic [3:0]   lag_out_shift,

  // Lane configuration bus
  output logic [7:0]   lane_cfg_valid,
  output logic [7:0]   cfg_write,
  output logic [31:0]  cfg_address,
  output logic [255:0] cfg_write_data,
  input  logic [255:0] lane_cfg_rdata,

  // Phase table port
  output logic         phase_request,
  output logic         phase_write,
  output logic [5:0]   phase_address,
  output logic [27:0]  phase_write_data,
  input  logic         phase_ready,
  input  logic [27:0]  phase_read_data
);

  logic        core_request;
  logic        core_write;
  logic [9:0]  core_word;
  logic [31:0] core_write_data;
  logic        core_busy;
  logic        core_done;
  logic [31:0] core_read_data;

  // ==========================================================================
  // AXI side
  // ==========================================================================

  bf_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_reset       (axi_reset),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .run             (run),
    .link_reset      (link_reset),
    .gates           (gates),
    .integration     (integration),
    .out_shift       (out_shift),
    .lag_in_shift    (lag_in_shift),
    .lag_out_shift   (lag_out_shift),
    .core_reset      (core_reset),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_word       (core_word),
    .core_write_data (core_write_data),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .core_read_data  (core_read_data)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  bf_core_access u_core_access (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_word        (core_word),
    .core_write_data  (core_write_data),
    .core_busy        (core_busy),
    .core_done        (core_done),
    .core_read_data   (core_read_data),
    .lane_locked      (lane_locked),
    .aligned          (aligned),
    .dump_active      (dump_active),
    .align_lost       (align_lost),
    .lag_saturated    (lag_saturated),
    .lane_eb_error    (lane_eb_error),
    .profile_error    (profile_error),
    .gate_sent        (gate_sent),
    .dump_done        (dump_done),
    .lane_cfg_valid   (lane_cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_write_data   (cfg_write_data),
    .lane_cfg_rdata   (lane_cfg_rdata),
    .phase_request    (phase_request),
    .phase_write      (phase_write),
    .phase_address    (phase_address),
    .phase_write_data (phase_write_data),
    .phase_ready      (phase_ready),
    .phase_read_data  (phase_read_data)
  );

endmodule
