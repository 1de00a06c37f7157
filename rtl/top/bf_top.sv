// ============================================================================
// bf_top.sv
// Receive beamformer top level
// ============================================================================

module bf_top (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  // Digitizer links
  input  logic         rx_fclk_0,
  input  logic         rx_fclk_1,
  input  logic         rx_fclk_2,
  input  logic         rx_fclk_3,
  input  logic         rx_fclk_4,
  input  logic         rx_fclk_5,
  input  logic         rx_fclk_6,
  input  logic         rx_fclk_7,

  input  logic         rx_frame_0,
  input  logic         rx_frame_1,
  input  logic         rx_frame_2,
  input  logic         rx_frame_3,
  input  logic         rx_frame_4,
  input  logic         rx_frame_5,
  input  logic         rx_frame_6,
  input  logic         rx_frame_7,

  input  logic [3:0]   rx_data_0,
  input  logic [3:0]   rx_data_1,
  input  logic [3:0]   rx_data_2,
  input  logic [3:0]   rx_data_3,
  input  logic [3:0]   rx_data_4,
  input  logic [3:0]   rx_data_5,
  input  logic [3:0]   rx_data_6,
  input  logic [3:0]   rx_data_7,

  // Output link
  output logic         tx_fclk,
  output logic [3:0]   tx_data,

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

  // Test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // The top's own chains (scan_in[47:40]) are not stitched yet
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clock;
  logic axi_clock;
  logic core_reset_sync_n;
  logic axi_reset_sync_n;
  logic core_reset;
  logic axi_reset;

  bf_clock_mux u_core_clock_mux (
    .clock_functional (core_clk),
    .clock_scan       (scan_clk),
    .test_mode        (test_mode),
    .clock_out        (core_clock)
  );

  bf_clock_mux u_axi_clock_mux (
    .clock_functional (axi_clk),
    .clock_scan       (scan_clk),
    .test_mode        (test_mode),
    .clock_out        (axi_clock)
  );

  bf_reset_sync u_core_reset_sync (
    .clock         (core_clock),
    .async_reset_n (core_rst_n),
    .sync_reset_n  (core_reset_sync_n)
  );

  bf_reset_sync u_axi_reset_sync (
    .clock         (axi_clock),
    .async_reset_n (axi_rst_n),
    .sync_reset_n  (axi_reset_sync_n)
  );

  // The core units take a registered copy, so their reset never changes
  // between clock edges. The AXI side uses the synchronizer output directly
  // to drop its handshake outputs as soon as axi_rst_n is asserted.
  always_ff @(posedge core_clock)
    core_reset <= !core_reset_sync_n;

  assign axi_reset = !axi_reset_sync_n;

  // ==========================================================================
  // Lane reset copies
  // ==========================================================================

  logic [7:0] link_reset;
  logic [7:0] lane_core_rst_n;
  logic [7:0] lane_link_reset;

  // One flop per lane, placed beside the lane's core pins. The keep attribute stops
  // synthesis from merging the eight reset copies into one flop.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge core_clock) begin
      lane_core_rst_n[lane] <= core_reset_sync_n;
    end
  end

  always_ff @(posedge core_clock) begin
    lane_link_reset <= link_reset;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [7:0]   row_valid;
  logic [511:0] row_data_all;
  logic [7:0]   lane_ready;
  logic [7:0]   lane_first;
  logic [7:0]   row_release;
  logic [7:0]   row_discard;
  logic [7:0]   lane_locked;
  logic [7:0]   lane_eb_error;
  logic [7:0]   lane_cfg_valid;
  logic [7:0]   cfg_write;
  logic [31:0]  cfg_address;
  logic [255:0] cfg_write_data;
  logic [255:0] lane_cfg_rdata;

  // Lane scan outputs stay open until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0]  lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  bf_lane u_lane_0 (
    .rx_fclk     (rx_fclk_0),
    .rx_frame    (rx_frame_0),
    .rx_data     (rx_data_0),
    .core_clk    (core_clock),
    .core_rst_n  (lane_core_rst_n[0]),
    .link_reset  (lane_link_reset[0]),
    .row_valid   (row_valid[0]),
    .row_data    (row_data_all[63:0]),
    .row_ready   (lane_ready[0]),
    .row_first   (lane_first[0]),
    .row_release (row_release[0]),
    .row_discard (row_discard[0]),
    .link_locked (lane_locked[0]),
    .eb_error    (lane_eb_error[0]),
    .cfg_valid   (lane_cfg_valid[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_address[3:0]),
    .cfg_wdata   (cfg_write_data[31:0]),
    .cfg_rdata   (lane_cfg_rdata[31:0]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4:0]),
    .scan_out    (lane_scan_out[4:0])
  );

  bf_lane u_lane_1 (
    .rx_fclk     (rx_fclk_1),
    .rx_frame    (rx_frame_1),
    .rx_data     (rx_data_1),
    .core_clk    (core_clock),
    .core_rst_n  (lane_core_rst_n[1]),
    .link_reset  (lane_link_reset[1]),
    .row_valid   (row_valid[1]),
    .row_data    (row_data_all[127:64]),
    .row_ready   (lane_ready[1]),
    .row_first   (lane_first[1]),
    .row_release (row_release[1]),
    .row_discard (row_discard[1]),
    .link_locked (lane_locked[1]),
    .eb_error    (lane_eb_error[1]),
    .cfg_valid   (lane_cfg_valid[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_address[7:4]),
    .cfg_wdata   (cfg_write_data[63:32]),
    .cfg_rdata   (lane_cfg_rdata[63:32]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:5]),
    .scan_out    (lane_scan_out[9:5])
  );

  bf_lane u_lane_2 (
    .rx_fclk     (rx_fclk_2),
    .rx_frame    (rx_frame_2),
    .rx_data     (rx_data_2),
    .core_clk    (core_clock),
    .core_rst_n  (lane_core_rst_n[2]),
    .link_reset  (lane_link_reset[2]),
    .row_valid   (row_valid[2]),
    .row_data    (row_data_all[191:128]),
    .row_ready   (lane_ready[2]),
    .row_first   (lane_first[2]),
    .row_release (row_release[2]),
    .row_discard (row_discard[2]),
    .link_locked (lane_locked[2]),
    .eb_error    (lane_eb_error[2]),
    .cfg_valid   (lane_cfg_valid[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_address[11:8]),
    .cfg_wdata   (cfg_write_data[95:64]),
    .cfg_rdata   (lane_cfg_rdata[95:64]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[14:10]),
    .scan_out    (lane_scan_out[14:10])
  );

  bf_lane u_lane_3 (
    .rx_fclk     (rx_fclk_3),
    .rx_frame    (rx_frame_3),
    .rx_data     (rx_data_3),
    .core_clk    (core_clock),
    .core_rst_n  (lane_core_rst_n[3]),
    .link_reset  (lane_link_reset[3]),
    .row_valid   (row_valid[3]),
    .row_data    (row_data_all[255:192]),
    .row_ready   (lane_ready[3]),
    .row_first   (lane_first[3]),
    .row_release (row_release[3]),
    .row_discard (row_discard[3]),
    .link_locked (lane_locked[3]),
    .eb_error    (lane_eb_error[3]),
    .cfg_valid   (lane_cfg_valid[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_address[15:12]),
    .cfg_wdata   (cfg_write_data[127:96]),
    .cfg_rdata   (lane_cfg_rdata[127:96]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:15]),
    .scan_out    (lane_scan_out[19:15])
  );

  bf_lane u_lane_4 (
    .rx_fclk     (rx_fclk_4),
    .rx_frame    (rx_frame_4),
    .rx_data     (rx_data_4),
    .core_clk    (core_clock),
    .core_rst_n  (lane_core_rst_n[4]),
    .link_reset  (lane_link_reset[4]),
    .row_valid   (row_valid[4]),
    .row_data    (row_data_all[319:256]),
    .row_ready   (lane_ready[4]),
    .row_first   (lane_first[4]),
    .row_release (row_release[4]),
    .row_discard (row_discard[4]),
    .link_locked (lane_locked[4]),
    .eb_error    (lane_eb_error[4]),
    .cfg_valid   (lane_cfg_valid[4]),
    .cfg_write   (cfg_write[4]),
    .cfg_addr    (cfg_address[19:16]),
    .cfg_wdata   (cfg_write_data[159:128]),
    .cfg_rdata   (lane_cfg_rdata[159:128]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[24:20]),
    .scan_out    (lane_scan_out[24:20])
  );

  bf_lane u_lane_5 (
    .rx_fclk     (rx_fclk_5),
    .rx_frame    (rx_frame_5),
    .rx_data     (rx_data_5),
    .core_clk    (core_clock),
    .core_rst_n  (lane_core_rst_n[5]),
    .link_reset  (lane_link_reset[5]),
    .row_valid   (row_valid[5]),
    .row_data    (row_data_all[383:320]),
    .row_ready   (lane_ready[5]),
    .row_first   (lane_first[5]),
    .row_release (row_release[5]),
    .row_discard (row_discard[5]),
    .link_locked (lane_locked[5]),
    .eb_error    (lane_eb_error[5]),
    .cfg_valid   (lane_cfg_valid[5]),
    .cfg_write   (cfg_write[5]),
    .cfg_addr    (cfg_address[23:20]),
    .cfg_wdata   (cfg_write_data[191:160]),
    .cfg_rdata   (lane_cfg_rdata[191:160]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[29:25]),
    .scan_out    (lane_scan_out[29:25])
  );

  bf_lane u_lane_6 (
    .rx_fclk     (rx_fclk_6),
    .rx_frame    (rx_frame_6),
    .rx_data     (rx_data_6),
    .core_clk    (core_clock),
    .core_rst_n  (lane_core_rst_n[6]),
    .link_reset  (lane_link_reset[6]),
    .row_valid   (row_valid[6]),
    .row_data    (row_data_all[447:384]),
    .row_ready   (lane_ready[6]),
    .row_first   (lane_first[6]),
    .row_release (row_release[6]),
    .row_discard (row_discard[6]),
    .link_locked (lane_locked[6]),
    .eb_error    (lane_eb_error[6]),
    .cfg_valid   (lane_cfg_valid[6]),
    .cfg_write   (cfg_write[6]),
    .cfg_addr    (cfg_address[27:24]),
    .cfg_wdata   (cfg_write_data[223:192]),
    .cfg_rdata   (lane_cfg_rdata[223:192]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[34:30]),
    .scan_out    (lane_scan_out[34:30])
  );

  bf_lane u_lane_7 (
    .rx_fclk     (rx_fclk_7),
    .rx_frame    (rx_frame_7),
    .rx_data     (rx_data_7),
    .core_clk    (core_clock),
    .core_rst_n  (lane_core_rst_n[7]),
    .link_reset  (lane_link_reset[7]),
    .row_valid   (row_valid[7]),
    .row_data    (row_data_all[511:448]),
    .row_ready   (lane_ready[7]),
    .row_first   (lane_first[7]),
    .row_release (row_release[7]),
    .row_discard (row_discard[7]),
    .link_locked (lane_locked[7]),
    .eb_error    (lane_eb_error[7]),
    .cfg_valid   (lane_cfg_valid[7]),
    .cfg_write   (cfg_write[7]),
    .cfg_addr    (cfg_address[31:28]),
    .cfg_wdata   (cfg_write_data[255:224]),
    .cfg_rdata   (lane_cfg_rdata[255:224]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:35]),
    .scan_out    (lane_scan_out[39:35])
  );

  // ==========================================================================
  // Release unit
  // ==========================================================================

  logic run;
  logic released;
  logic released_first;
  logic first_release;
  logic aligned;
  logic align_lost;

  bf_release u_release (
    .core_clk       (core_clock),
    .core_reset     (core_reset),
    .run            (run),
    .lane_locked    (lane_locked),
    .lane_ready     (lane_ready),
    .lane_first     (lane_first),
    .lane_eb_error  (lane_eb_error),
    .row_release    (row_release),
    .row_discard    (row_discard),
    .released       (released),
    .released_first (released_first),
    .first_release  (first_release),
    .aligned        (aligned),
    .align_lost     (align_lost)
  );

  // ==========================================================================
  // Beam path
  // ==========================================================================

  logic [5:0]  gates;
  logic        phase_request;
  logic        phase_write;
  logic [5:0]  phase_address;
  logic [27:0] phase_write_data;
  logic        phase_ready;
  logic [27:0] phase_read_data;
  logic        profile_start;
  logic [11:0] profile_number;
  logic        profile_error;
  logic        gate_closing;
  logic        drain_valid;
  logic [63:0] drain_data;
  logic [5:0]  drain_beam;
  logic [4:0]  drain_gate;
  logic [11:0] drain_profile;
  logic        drain_first;
  logic        drain_pop;

  bf_beam_path u_beam_path (
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .gates            (gates),
    .row_valid        (row_valid),
    .row_data_all     (row_data_all),
    .released         (released),
    .released_first   (released_first),
    .aligned          (aligned),
    .align_lost       (align_lost),
    .phase_request    (phase_request),
    .phase_write      (phase_write),
    .phase_address    (phase_address),
    .phase_write_data (phase_write_data),
    .phase_ready      (phase_ready),
    .phase_read_data  (phase_read_data),
    .profile_start    (profile_start),
    .profile_number   (profile_number),
    .profile_error    (profile_error),
    .gate_closing     (gate_closing),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_beam       (drain_beam),
    .drain_gate       (drain_gate),
    .drain_profile    (drain_profile),
    .drain_first      (drain_first),
    .drain_pop        (drain_pop)
  );

  // ==========================================================================
  // Output link
  // ==========================================================================

  logic [4:0]  out_shift;
  logic [4:0]  lag_in_shift;
  logic [3:0]  lag_out_shift;
  logic [15:0] integration;
  logic        lag_saturated;
  logic        dump_active;
  logic        gate_sent;
  logic        dump_done;

  bf_link_out u_link_out (
    .core_clk       (core_clock),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .out_shift      (out_shift),
    .lag_in_shift   (lag_in_shift),
    .lag_out_shift  (lag_out_shift),
    .integration    (integration),
    .gates          (gates),
    .first_release  (first_release),
    .aligned        (aligned),
    .align_lost     (align_lost),
    .profile_start  (profile_start),
    .profile_number (profile_number),
    .gate_closing   (gate_closing),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_beam     (drain_beam),
    .drain_gate     (drain_gate),
    .drain_profile  (drain_profile),
    .drain_first    (drain_first),
    .drain_pop      (drain_pop),
    .tx_fclk        (tx_fclk),
    .tx_data        (tx_data),
    .lag_saturated  (lag_saturated),
    .dump_active    (dump_active),
    .gate_sent      (gate_sent),
    .dump_done      (dump_done)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  bf_registers u_registers (
    .axi_clk          (axi_clock),
    .axi_reset        (axi_reset),
    .core_clk         (core_clock),
    .core_reset       (core_reset),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .lane_locked      (lane_locked),
    .aligned          (aligned),
    .dump_active      (dump_active),
    .align_lost       (align_lost),
    .lag_saturated    (lag_saturated),
    .lane_eb_error    (lane_eb_error),
    .profile_error    (profile_error),
    .gate_sent        (gate_sent),
    .dump_done        (dump_done),
    .run              (run),
    .link_reset       (link_reset),
    .gates            (gates),
    .integration      (integration),
    .out_shift        (out_shift),
    .lag_in_shift     (lag_in_shift),
    .lag_out_shift    (lag_out_shift),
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

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = 48'b0;

endmodule
