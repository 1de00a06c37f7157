// ============================================================================
// reset_x_tb.sv
// Four-state reset check of the bf_top outputs
// ============================================================================

`timescale 1ps/1fs

module reset_x_tb;

  localparam real CORE_HALF    = 470.59;
  localparam real RX_HALF      = 1000.0;
  localparam real SCAN_HALF    = 5000.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  RUN_CYCLES   = 2000;
  localparam int  READ_TIMEOUT = 200;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        axi_clk  = 1'b0;
  logic        scan_clk = 1'b0;
  logic [7:0]  rx_fclk  = 8'b0;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [7:0]  rx_frame;
  logic [3:0]  rx_data [8];
  logic        tx_fclk;
  logic [3:0]  tx_data;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        test_mode;
  logic        scan_en;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  bf_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx_fclk_0     (rx_fclk[0]),
    .rx_fclk_1     (rx_fclk[1]),
    .rx_fclk_2     (rx_fclk[2]),
    .rx_fclk_3     (rx_fclk[3]),
    .rx_fclk_4     (rx_fclk[4]),
    .rx_fclk_5     (rx_fclk[5]),
    .rx_fclk_6     (rx_fclk[6]),
    .rx_fclk_7     (rx_fclk[7]),
    .rx_frame_0    (rx_frame[0]),
    .rx_frame_1    (rx_frame[1]),
    .rx_frame_2    (rx_frame[2]),
    .rx_frame_3    (rx_frame[3]),
    .rx_frame_4    (rx_frame[4]),
    .rx_frame_5    (rx_frame[5]),
    .rx_frame_6    (rx_frame[6]),
    .rx_frame_7    (rx_frame[7]),
    .rx_data_0     (rx_data[0]),
    .rx_data_1     (rx_data[1]),
    .rx_data_2     (rx_data[2]),
    .rx_data_3     (rx_data[3]),
    .rx_data_4     (rx_data[4]),
    .rx_data_5     (rx_data[5]),
    .rx_data_6     (rx_data[6]),
    .rx_data_7     (rx_data[7]),
    .tx_fclk       (tx_fclk),
    .tx_data       (tx_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // axi_clk rises with every other core_clk rise, in the same time step
  always #(CORE_HALF) core_clk = !core_clk;
  always #(2.0 * CORE_HALF) axi_clk = !axi_clk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  // Link clocks at unrelated phases
  for (genvar lane = 0; lane < 8; lane++) begin : g_link_clock
    initial begin
      #(137.0 * lane + 61.0);
      forever #(RX_HALF) rx_fclk[lane] = !rx_fclk[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  bit        checking = 1'b0;
  int        samples  = 0;
  int        x_count  = 0;
  bit [15:0] x_seen   = '0;

  // Each port is reported at its first X only. The reduction finds X and Z
  // alike, and avoids $isunknown on concatenations, which Icarus gets wrong.
  task automatic check_port(int index, string name, logic [31:0] value);
    if ((^value) === 1'bx && !x_seen[index]) begin
      x_seen[index] = 1'b1;
      x_count++;
      $display("reset_x: X or Z on %s = %b at %t", name, value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check_port(0,  "tx_fclk",         {31'b0, tx_fclk});
      check_port(1,  "tx_data",         {28'b0, tx_data});
      check_port(2,  "s_axi_awready",   {31'b0, s_axi_awready});
      check_port(3,  "s_axi_wready",    {31'b0, s_axi_wready});
      check_port(4,  "s_axi_arready",   {31'b0, s_axi_arready});
      check_port(5,  "s_axi_bvalid",    {31'b0, s_axi_bvalid});
      check_port(6,  "s_axi_bresp",     {30'b0, s_axi_bresp});
      check_port(7,  "s_axi_rvalid",    {31'b0, s_axi_rvalid});
      check_port(8,  "s_axi_rresp",     {30'b0, s_axi_rresp});
      check_port(9,  "scan_out[31:0]",  scan_out[31:0]);
      check_port(10, "scan_out[47:32]", {16'b0, scan_out[47:32]});
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  task automatic read_register(input logic [11:0] address);
    int waited;
    @(negedge axi_clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < READ_TIMEOUT);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < READ_TIMEOUT) begin
      @(negedge axi_clk);
      waited++;
    end
    if (waited >= READ_TIMEOUT) begin
      x_count++;
      $display("reset_x: read of 0x%03h got no response", address);
    end else begin
      $display("reset_x: read 0x%03h = 0x%08h resp %b", address, s_axi_rdata, s_axi_rresp);
      if ((^{s_axi_rdata, s_axi_rresp}) === 1'bx) begin
        x_count++;
        $display("reset_x: X or Z on s_axi_rdata or s_axi_rresp reading 0x%03h", address);
      end
    end
    @(posedge axi_clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-12, 1, " ps", 0);
    core_rst_n    = 1'b0;
    axi_rst_n     = 1'b0;
    rx_frame      = 8'b0;
    for (int lane = 0; lane < 8; lane++)
      rx_data[lane] = 4'b0;
    s_axi_awaddr  = 12'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = 32'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = 12'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 48'b0;

    // Reset, released away from any clock edge
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_HALF / 2.0);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    $display("reset_x: reset released at %t", $realtime);
    checking = 1'b1;

    repeat (RUN_CYCLES) @(posedge core_clk);

    // Status through the register port
    read_register(12'h008);
    for (int lane = 0; lane < 8; lane++)
      read_register(12'h200 + 12'h040 * lane + 12'h020);

    $display("reset_x: %0d samples after release, %0d failures", samples, x_count);
    $finish;
  end

endmodule
