// ============================================================================
// bf_axi_slave.sv
// AXI4-Lite slave and axi_clk register file
// ============================================================================

module bf_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,

  // AXI4-Lite, byte address bits [1:0] ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Control registers
  output logic        run,
  output logic [7:0]  link_reset,
  output logic [5:0]  gates,
  output logic [15:0] integration,
  output logic [4:0]  out_shift,
  output logic [4:0]  lag_in_shift,
  output logic [3:0]  lag_out_shift,

  // Core-side access
  input  logic        core_reset,
  output logic        core_request,
  output logic        core_write,
  output logic [9:0]  core_word,
  output logic [31:0] core_write_data,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE        = 32'h4246_0001;

  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_CONTROL     = 10'h001;
  localparam logic [9:0]  WORD_STATUS      = 10'h002;
  localparam logic [9:0]  WORD_GATES       = 10'h003;
  localparam logic [9:0]  WORD_INTEGRATION = 10'h004;
  localparam logic [9:0]  WORD_SHIFTS      = 10'h005;
  localparam logic [9:0]  WORD_GATE_COUNT  = 10'h006;
  localparam logic [9:0]  WORD_DUMP_COUNT  = 10'h007;

  localparam logic [1:0]  RESPONSE_OKAY    = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR  = 2'b10;

  // ==========================================================================
  // Transaction sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCEPT_WRITE,
    STATE_ACCEPT_READ,
    STATE_ACCESS,
    STATE_CORE_WAIT,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  state_t      state;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_data;

  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic [1:0]  bresp;
  logic [1:0]  rresp;
  logic [31:0] rdata;

  // Address decode
  logic       select_phase;
  logic       select_lane;
  logic       select_core;

  assign select_phase = access_word[9:6] == 4'h1;
  assign select_lane  = access_word[9:7] == 3'b001;
  assign select_core  = select_phase || select_lane ||
                        access_word == WORD_STATUS ||
                        access_word == WORD_GATE_COUNT ||
                        access_word == WORD_DUMP_COUNT;

  // Local read data
  logic [31:0] local_read_data;

  always_comb begin
    case (access_word)
      WORD_ID:          local_read_data = ID_VALUE;
      WORD_CONTROL:     local_read_data = {16'b0, link_reset, 7'b0, run};
      WORD_GATES:       local_read_data = {26'b0, gates};
      WORD_INTEGRATION: local_read_data = {16'b0, integration};
      WORD_SHIFTS:      local_read_data = {12'b0, lag_out_shift, 3'b0, lag_in_shift,
                                           3'b0, out_shift};
      default:          local_read_data = 32'b0;
    endcase
  end

  // A write pair waits for both channels, and it is taken ahead of a read
  // that is pending in the same cycle.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      state           <= STATE_IDLE;
      access_write    <= 1'b0;
      access_word     <= 10'b0;
      access_data     <= 32'b0;
      awready         <= 1'b0;
      wready          <= 1'b0;
      arready         <= 1'b0;
      bvalid          <= 1'b0;
      rvalid          <= 1'b0;
      bresp           <= RESPONSE_OKAY;
      rresp           <= RESPONSE_OKAY;
      rdata           <= 32'b0;
      core_request    <= 1'b0;
      core_write      <= 1'b0;
      core_word       <= 10'b0;
      core_write_data <= 32'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            awready <= 1'b1;
            wready  <= 1'b1;
            state   <= STATE_ACCEPT_WRITE;
          end else if (s_axi_arvalid) begin
            arready <= 1'b1;
            state   <= STATE_ACCEPT_READ;
          end
        end

        STATE_ACCEPT_WRITE: begin
          awready        <= 1'b0;
          wready         <= 1'b0;
          access_write   <= 1'b1;
          access_word    <= s_axi_awaddr[11:2];
          access_data    <= s_axi_wdata;
          state          <= STATE_ACCESS;
        end

        STATE_ACCEPT_READ: begin
          arready        <= 1'b0;
          access_write   <= 1'b0;
          access_word    <= s_axi_araddr[11:2];
          state          <= STATE_ACCESS;
        end

        STATE_ACCESS: begin
          if (!select_core) begin
            if (access_write) begin
              bresp  <= RESPONSE_OKAY;
              bvalid <= 1'b1;
              state  <= STATE_WRITE_RESPONSE;
            end else begin
              rdata  <= local_read_data;
              rresp  <= RESPONSE_OKAY;
              rvalid <= 1'b1;
              state  <= STATE_READ_RESPONSE;
            end
          end else if (!core_busy) begin
            core_request    <= 1'b1;
            core_write      <= access_write;
            core_word       <= access_word;
            core_write_data <= access_data;
            state           <= STATE_CORE_WAIT;
          end
        end

        // The core side never answers while it is in reset, so a core reset
        // before or during the access ends it with SLVERR and no effect.
        STATE_CORE_WAIT: begin
          if (core_done || core_reset) begin
            core_request <= 1'b0;
            if (access_write) begin
              bresp  <= core_done ? RESPONSE_OKAY : RESPONSE_SLVERR;
              bvalid <= 1'b1;
              state  <= STATE_WRITE_RESPONSE;
            end else begin
              rdata  <= core_done ? core_read_data : 32'b0;
              rresp  <= core_done ? RESPONSE_OKAY : RESPONSE_SLVERR;
              rvalid <= 1'b1;
              state  <= STATE_READ_RESPONSE;
            end
          end
        end

        STATE_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            bvalid <= 1'b0;
            state  <= STATE_IDLE;
          end
        end

        STATE_READ_RESPONSE: begin
          if (s_axi_rready) begin
            rvalid <= 1'b0;
            state  <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic local_write;

  assign local_write = state == STATE_ACCESS && access_write && !select_core;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      run           <= 1'b0;
      link_reset    <= 8'b0;
      gates         <= 6'd32;
      integration   <= 16'd1;
      out_shift     <= 5'b0;
      lag_in_shift  <= 5'b0;
      lag_out_shift <= 4'b0;
    end else if (local_write) begin
      case (access_word)
        WORD_CONTROL: begin
          run        <= access_data[0];
          link_reset <= access_data[15:8];
        end

        // Limit the whole written value to 1..32
        WORD_GATES: begin
          if (access_data == 32'b0)
            gates <= 6'd1;
          else if (access_data > 32'd32)
            gates <= 6'd32;
          else
            gates <= access_data[5:0];
        end

        WORD_INTEGRATION:
          integration <= access_data[15:0] == 16'b0 ? 16'd1 : access_data[15:0];

        WORD_SHIFTS: begin
          out_shift     <= access_data[4:0];
          lag_in_shift  <= access_data[12:8];
          lag_out_shift <= access_data[19:16];
        end

        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Handshake outputs are also masked by the synchronized reset, which
  // asserts without a clock, so nothing is accepted or offered in reset.
  assign s_axi_awready = awready && !axi_reset;
  assign s_axi_wready  = wready  && !axi_reset;
  assign s_axi_arready = arready && !axi_reset;
  assign s_axi_bvalid  = bvalid  && !axi_reset;
  assign s_axi_rvalid  = rvalid  && !axi_reset;
  assign s_axi_bresp   = bresp;
  assign s_axi_rresp   = rresp;
  assign s_axi_rdata   = rdata;

endmodule
