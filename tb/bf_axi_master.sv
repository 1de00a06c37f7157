// ============================================================================
// bf_axi_master.sv
// AXI4-Lite master with response checks
// ============================================================================
`timescale 1ns/1fs

module bf_axi_master (
  input  logic        axi_clk,
  input  logic        core_clk,
  input  logic        axi_rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_CYCLES = 3000;

  int     errors        = 0;
  int     transactions  = 0;
  bit     aborted       = 1'b0;
  longint last_step_fs  = -1;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  function automatic longint now_fs();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1.0e6);
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL axi: %s (at %0.3f ns)", message, real'(now_fs()) * 1.0e-6);
  endfunction

  // --------------------------------------------------------------------------
  // Cycle stepping
  // --------------------------------------------------------------------------

  // Signals are driven and sampled in the middle of the high phase of
  // axi_clk, half a core cycle away from every edge of both clocks.
  task automatic step();
    @(posedge axi_clk);
    @(negedge core_clk);
    last_step_fs = now_fs();
  endtask

  task automatic align();
    if (now_fs() != last_step_fs)
      step();
  endtask

  task automatic idle_cycles(input int count);
    align();
    repeat (count) step();
  endtask

  function automatic void drop_all();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Combined engine
  // --------------------------------------------------------------------------

  // Presents any mix of write address, write data and read address, each
  // after its own delay in cycles, and collects both responses. A response
  // that is not taken must hold with the same payload.
  task automatic transfer(input bit do_write, input logic [11:0] write_address,
                          input logic [31:0] write_data, input int aw_delay, input int w_delay,
                          input bit do_read, input logic [11:0] read_address, input int ar_delay,
                          output logic [1:0] write_response, output logic [31:0] read_data,
                          output logic [1:0] read_response);
    bit          aw_done, w_done, b_done, ar_done, r_done;
    bit          aw_take, w_take, b_take, ar_take, r_take;
    bit          b_seen, r_seen;
    logic [1:0]  b_held, r_held;
    logic [31:0] d_held;
    int          cycle;
    int          b_delay, r_delay;

    align();
    aborted        = 1'b0;
    write_response = 2'b11;
    read_response  = 2'b11;
    read_data      = '0;
    aw_done        = !do_write;
    w_done         = !do_write;
    b_done         = !do_write;
    ar_done        = !do_read;
    r_done         = !do_read;
    b_seen         = 1'b0;
    r_seen         = 1'b0;
    b_held         = '0;
    r_held         = '0;
    d_held         = '0;
    b_delay        = $urandom_range(0, 2);
    r_delay        = $urandom_range(0, 2);
    awaddr         = write_address;
    wdata          = write_data;
    araddr         = read_address;
    cycle          = 0;
    transactions++;

    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      if (!axi_rst_n) begin
        drop_all();
        aborted = 1'b1;
        return;
      end

      // requests and ready for this cycle
      awvalid = !aw_done && cycle >= aw_delay;
      wvalid  = !w_done && cycle >= w_delay;
      arvalid = !ar_done && cycle >= ar_delay;
      bready  = aw_done && w_done && !b_done && b_delay == 0;
      rready  = ar_done && !r_done && r_delay == 0;

      // held responses
      if (b_seen && (!bvalid || bresp != b_held))
        report($sformatf("write response to 0x%03h dropped or changed before it was taken", write_address));
      if (r_seen && (!rvalid || rresp != r_held || rdata != d_held))
        report($sformatf("read response from 0x%03h dropped or changed before it was taken", read_address));
      if (bvalid && b_done)
        report("write response without a write");
      if (rvalid && r_done)
        report("read response without a read");

      aw_take = awvalid && awready;
      w_take  = wvalid && wready;
      ar_take = arvalid && arready;
      b_take  = bvalid && bready && !b_done;
      r_take  = rvalid && rready && !r_done;
      if (bvalid && !b_done) begin
        b_seen = 1'b1;
        b_held = bresp;
      end
      if (rvalid && !r_done) begin
        r_seen = 1'b1;
        r_held = rresp;
        d_held = rdata;
      end
      if (b_take) begin
        write_response = bresp;
      end
      if (r_take) begin
        read_response = rresp;
        read_data     = rdata;
      end

      step();
      cycle++;

      if (aw_take) aw_done = 1'b1;
      if (w_take) w_done = 1'b1;
      if (ar_take) ar_done = 1'b1;
      if (b_take) begin
        b_done = 1'b1;
        b_seen = 1'b0;
      end
      if (r_take) begin
        r_done = 1'b1;
        r_seen = 1'b0;
      end
      if (aw_done && w_done && b_delay > 0) b_delay--;
      if (ar_done && r_delay > 0) r_delay--;

      if (cycle > TIMEOUT_CYCLES) begin
        report($sformatf("no handshake within %0d cycles (write 0x%03h %0d%0d%0d, read 0x%03h %0d%0d)",
                         TIMEOUT_CYCLES, write_address, aw_done, w_done, b_done,
                         read_address, ar_done, r_done));
        drop_all();
        aborted = 1'b1;
        return;
      end
    end
    drop_all();
  endtask

  // --------------------------------------------------------------------------
  // Single transfers
  // --------------------------------------------------------------------------

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0]  unused_response;
    transfer(1'b1, address, data, 0, 0, 1'b0, '0, 0, response, unused_data, unused_response);
  endtask

  task automatic write_split(input logic [11:0] address, input logic [31:0] data,
                             input int aw_delay, input int w_delay, output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0]  unused_response;
    transfer(1'b1, address, data, aw_delay, w_delay, 1'b0, '0, 0, response, unused_data,
             unused_response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    logic [1:0] unused_response;
    transfer(1'b0, '0, '0, 0, 0, 1'b1, address, 0, unused_response, data, response);
  endtask

  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                input logic [11:0] read_address, output logic [1:0] write_response,
                                output logic [31:0] read_data, output logic [1:0] read_response);
    transfer(1'b1, write_address, write_data, 0, 0, 1'b1, read_address, 0, write_response,
             read_data, read_response);
  endtask

  // --------------------------------------------------------------------------
  // Requests held against a slave in reset
  // --------------------------------------------------------------------------

  // With a delay the first check comes that long after the call, before the
  // next edge of axi_clk, otherwise at the next step.
  task automatic offer_during_reset(input int cycles, input real first_delay_ns);
    if (first_delay_ns > 0.0)
      #(first_delay_ns);
    else
      step();
    awaddr = 12'h00C;
    wdata  = 32'h0000_0003;
    araddr = 12'h000;
    repeat (cycles) begin
      awvalid = 1'b1;
      wvalid  = 1'b1;
      arvalid = 1'b1;
      bready  = 1'b1;
      rready  = 1'b1;
      if (axi_rst_n)
        report("offer_during_reset called outside reset");
      if (awready || wready || arready)
        report($sformatf("ready during AXI reset (aw %0d w %0d ar %0d)", awready, wready, arready));
      if (bvalid || rvalid)
        report($sformatf("response during AXI reset (b %0d r %0d)", bvalid, rvalid));
      step();
    end
    drop_all();
  endtask

endmodule
