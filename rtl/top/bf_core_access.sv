// ============================================================================
// bf_core_access.sv
// Core-side registers, lane and phase table access
// ============================================================================

module bf_core_access (
  input  logic         core_clk,
  input  logic         core_reset,

  // Request from the AXI side
  input  logic         core_request,
  input  logic         core_write,
  input  logic [9:0]   core_word,
  input  logic [31:0]  core_write_data,
  output logic         core_busy,
  output logic         core_done,
  output logic [31:0]  core_read_data,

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

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_GATE_COUNT = 10'h006;
  localparam logic [9:0] WORD_DUMP_COUNT = 10'h007;

  // The lane returns the addressed register two cycles after the address, and
  // the top registers it once more, so the address is held for five cycles
  // before the sample is taken.
  localparam logic [2:0] LANE_READ_WAIT  = 3'd4;

  logic       select_phase;
  logic       select_lane;
  logic [2:0] lane;

  assign select_phase = core_word[9:6] == 4'h1;
  assign select_lane  = core_word[9:7] == 3'b001;
  assign lane         = core_word[6:4];

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  logic [3:0]  sticky;
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;
  logic [31:0] status;
  logic [31:0] gate_count;
  logic [31:0] dump_count;
  logic        status_write;

  assign sticky_set   = {profile_error, |lane_eb_error, lag_saturated, align_lost};
  assign status       = {12'b0, sticky, 6'b0, dump_active, aligned, lane_locked};
  assign sticky_clear = status_write ? core_write_data[19:16] : 4'b0;

  // Sticky bits, an event in the clearing cycle wins
  always_ff @(posedge core_clk) begin
    if (core_reset)
      sticky <= 4'b0;
    else
      sticky <= (sticky & ~sticky_clear) | sticky_set;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      gate_count <= 32'b0;
      dump_count <= 32'b0;
    end else begin
      gate_count <= gate_count + {31'b0, gate_sent};
      dump_count <= dump_count + {31'b0, dump_done};
    end
  end

  // ==========================================================================
  // Access sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LANE_READ,
    STATE_PHASE_WAIT,
    STATE_DONE
  } state_t;

  state_t     state;
  logic [2:0]  wait_count;
  logic        lane_load;
  logic [7:0]  lane_selected;
  logic [31:0] lane_read_select;
  logic [31:0] lane_read_data;

  assign status_write = state == STATE_IDLE && core_request && core_write &&
                        core_word == WORD_STATUS;

  // The done flag is held until the request drops, because the AXI side
  // samples it only on every other core cycle.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state            <= STATE_IDLE;
      wait_count       <= 3'b0;
      core_done        <= 1'b0;
      core_read_data   <= 32'b0;
      lane_cfg_valid   <= 8'b0;
      phase_request    <= 1'b0;
      phase_write      <= 1'b0;
      phase_address    <= 6'b0;
      phase_write_data <= 28'b0;
    end else begin
      lane_cfg_valid <= 8'b0;

      case (state)
        STATE_IDLE: begin
          if (core_request) begin
            if (select_lane) begin
              lane_cfg_valid[lane] <= 1'b1;
              wait_count           <= 3'b0;
              if (core_write) begin
                core_done <= 1'b1;
                state     <= STATE_DONE;
              end else begin
                state     <= STATE_LANE_READ;
              end
            end else if (select_phase) begin
              phase_request    <= 1'b1;
              phase_write      <= core_write;
              phase_address    <= core_word[5:0];
              phase_write_data <= core_write_data[27:0];
              state            <= STATE_PHASE_WAIT;
            end else begin
              case (core_word)
                WORD_STATUS:     core_read_data <= status;
                WORD_GATE_COUNT: core_read_data <= gate_count;
                WORD_DUMP_COUNT: core_read_data <= dump_count;
                default:         core_read_data <= 32'b0;
              endcase
              core_done <= 1'b1;
              state     <= STATE_DONE;
            end
          end
        end

        STATE_LANE_READ: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == LANE_READ_WAIT) begin
            core_read_data <= lane_read_data;
            core_done      <= 1'b1;
            state          <= STATE_DONE;
          end
        end

        STATE_PHASE_WAIT: begin
          if (phase_ready) begin
            phase_request  <= 1'b0;
            core_read_data <= {4'b0, phase_read_data};
            core_done      <= 1'b1;
            state          <= STATE_DONE;
          end
        end

        STATE_DONE: begin
          if (!core_request) begin
            core_done <= 1'b0;
            state     <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // One copy of the shared bus per lane, each beside its lane, because the
  // lanes span 400 um of the west edge. The keep attribute stops synthesis
  // from merging the copies.
  assign lane_load = state == STATE_IDLE && core_request && select_lane;

  for (genvar copy = 0; copy < 8; copy++) begin : g_lane_bus
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        cfg_write[copy]                <= 1'b0;
        cfg_address[4*copy +: 4]       <= 4'b0;
        cfg_write_data[32*copy +: 32]  <= 32'b0;
      end else if (lane_load) begin
        cfg_write[copy]                <= core_write;
        cfg_address[4*copy +: 4]       <= core_word[3:0];
        cfg_write_data[32*copy +: 32]  <= core_write_data;
      end
    end
  end

  // The lanes' read data comes from 400 um of the west edge, so the selected
  // lane is registered here once, and the read waits one cycle longer
  always_ff @(posedge core_clk)
    if (lane_load)
      lane_selected <= 8'(1) << lane;

  always_comb begin
    lane_read_select = '0;
    for (int index = 0; index < 8; index++)
      lane_read_select |= {32{lane_selected[index]}} & lane_cfg_rdata[32*index +: 32];
  end

  always_ff @(posedge core_clk)
    lane_read_data <= lane_read_select;

  assign core_busy = state != STATE_IDLE;

endmodule
