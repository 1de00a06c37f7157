// ============================================================================
// bf_lane.sv
// Lane partition: link capture to row FFT
// ============================================================================

module bf_lane #(
  parameter int EB_DEPTH = 16
) (
  input  logic        rx_fclk,
  input  logic        rx_frame,
  input  logic [3:0]  rx_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_reset,

  output logic        row_valid,
  output logic [63:0] row_data,

  output logic        row_ready,
  output logic        row_first,
  input  logic        row_release,
  input  logic        row_discard,
  output logic        link_locked,
  output logic        eb_error,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Parameter check
  // --------------------------------------------------------------------------

  // The Gray pointer changes one bit at its wrap only for a power of two
  if (EB_DEPTH != 8 && EB_DEPTH != 16 && EB_DEPTH != 32) begin : g_depth_check
    eb_depth_must_be_8_16_or_32 u_eb_depth_must_be_8_16_or_32 ();
  end

  localparam int ROW_BITS     = $clog2(EB_DEPTH);
  localparam int POINTER_BITS = ROW_BITS + 1;

  // --------------------------------------------------------------------------
  // Row pipeline schedule
  // --------------------------------------------------------------------------

  // Cycle 0 is the row_release pulse and cycle 1 its accepted, registered
  // copy. Sample n is read in cycle 1+n and corrected in cycle 5+n, and the
  // bins leave from cycle RELEASE_TO_BIN0 on.
  localparam int STEP_HOLD_V0     = 12;
  localparam int STEP_U_TWIDDLE   = 13;
  localparam int STEP_THIRD_POWER = 13;
  localparam int STEP_EVEN_BINS   = 14;
  localparam int STEP_ODD_BINS    = 17;
  localparam int RELEASE_TO_BIN0  = 17;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 5'd0;

  // --------------------------------------------------------------------------
  // Core-domain resets
  // --------------------------------------------------------------------------

  logic       core_reset_n;
  logic       link_reset_q;
  logic [4:0] link_reset_delay;
  logic       link_reset_late;
  logic       link_reset_request_n;

  // link_locked falls in the cycle after link_reset, and the top can still
  // send a row_release up to three cycles later. The buffer and the link
  // domain are therefore reset four cycles late, so that such a release is
  // served with its row.
  always_ff @(posedge core_clk) begin
    core_reset_n         <= core_rst_n;
    link_reset_delay     <= {link_reset_delay[3:0], link_reset};
    link_reset_request_n <= core_reset_n && !link_reset_late;
  end

  assign link_reset_q    = link_reset_delay[0];
  assign link_reset_late = link_reset_delay[4];

  // --------------------------------------------------------------------------
  // Link clock and reset
  // --------------------------------------------------------------------------

  logic link_clock;
  logic link_reset_n;
  logic link_running;

  bf_clock_mux u_link_clock_mux (
    .clock_functional (rx_fclk),
    .clock_scan       (scan_clk),
    .test_mode        (test_mode),
    .clock_out        (link_clock)
  );

  bf_reset_sync u_link_reset_sync (
    .clock         (link_clock),
    .async_reset_n (link_reset_request_n),
    .sync_reset_n  (link_reset_n)
  );

  always_ff @(posedge link_clock) begin
    if (!link_reset_n)
      link_running <= 1'b0;
    else
      link_running <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Capture and alignment
  // --------------------------------------------------------------------------

  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_frame;
  logic       fall_frame;
  logic [7:0] pair_data;
  logic [4:0] pair_position;
  logic       aligner_locked;
  logic       aligner_slip;
  logic       aligner_profile;

  bf_lane_capture u_capture (
    .link_clock (link_clock),
    .rx_frame   (rx_frame),
    .rx_data    (rx_data),
    .rise_data  (rise_data),
    .rise_frame (rise_frame),
    .fall_data  (fall_data),
    .fall_frame (fall_frame)
  );

  bf_lane_aligner u_aligner (
    .link_clock    (link_clock),
    .link_reset_n  (link_reset_n),
    .rise_data     (rise_data),
    .rise_frame    (rise_frame),
    .fall_data     (fall_data),
    .fall_frame    (fall_frame),
    .pair_data     (pair_data),
    .pair_position (pair_position),
    .locked        (aligner_locked),
    .slip          (aligner_slip),
    .profile       (aligner_profile)
  );

  // --------------------------------------------------------------------------
  // Elastic buffer
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_gray_rise;
  logic [POINTER_BITS-1:0] write_gray_fall;
  logic [EB_DEPTH*8-1:0]   read_select;
  logic [ROW_BITS-1:0]     flag_row;
  logic [31:0]             read_word;
  logic                    head_flag;
  logic                    second_flag;

  bf_lane_buffer #(.EB_DEPTH(EB_DEPTH)) u_buffer (
    .link_clock      (link_clock),
    .link_reset_n    (link_reset_n),
    .scan_en         (scan_en),
    .pair_data       (pair_data),
    .pair_position   (pair_position),
    .locked          (aligner_locked),
    .profile         (aligner_profile),
    .write_gray_rise (write_gray_rise),
    .write_gray_fall (write_gray_fall),
    .core_clock      (core_clk),
    .read_select     (read_select),
    .flag_row        (flag_row),
    .read_word       (read_word),
    .head_flag       (head_flag),
    .second_flag     (second_flag)
  );

  // --------------------------------------------------------------------------
  // Row pointer, release and watchdog
  // --------------------------------------------------------------------------

  logic [5:0]              occupancy;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    locked_sync;
  logic                    slip_sync;
  logic                    accept;
  logic [23:2]             step;

  bf_lane_reader #(.EB_DEPTH(EB_DEPTH)) u_reader (
    .core_clock      (core_clk),
    .core_reset_n    (core_reset_n),
    .link_reset_late (link_reset_late),
    .write_gray_rise (write_gray_rise),
    .write_gray_fall (write_gray_fall),
    .link_running    (link_running),
    .link_slip       (aligner_slip),
    .link_locked     (aligner_locked),
    .row_release     (row_release),
    .row_discard     (row_discard),
    .row_ready       (row_ready),
    .row_first       (row_first),
    .eb_error        (eb_error),
    .read_select     (read_select),
    .flag_row        (flag_row),
    .head_flag       (head_flag),
    .second_flag     (second_flag),
    .occupancy       (occupancy),
    .write_pointer   (write_pointer),
    .locked_sync     (locked_sync),
    .slip_sync       (slip_sync),
    .accept          (accept),
    .step            (step)
  );

  bf_lane_watchdog #(.POINTER_BITS(POINTER_BITS)) u_watchdog (
    .core_clock    (core_clk),
    .core_rst_n    (core_rst_n),
    .core_reset_n  (core_reset_n),
    .link_reset    (link_reset),
    .link_reset_q  (link_reset_q),
    .write_pointer (write_pointer),
    .locked_sync   (locked_sync),
    .link_locked   (link_locked)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [7:0][31:0] coefficients;

  bf_lane_config u_config (
    .core_clock   (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .link_locked  (link_locked),
    .slip         (slip_sync),
    .eb_error     (eb_error),
    .occupancy    (occupancy),
    .coefficients (coefficients)
  );

  // --------------------------------------------------------------------------
  // Correction and row FFT
  // --------------------------------------------------------------------------

  logic signed [17:0] corrected_real;
  logic signed [17:0] corrected_imag;
  logic [7:0][21:0]   bin_real;
  logic [7:0][21:0]   bin_imag;

  bf_lane_correct u_correct (
    .core_clock     (core_clk),
    .scan_en        (scan_en),
    .load           (accept),
    .shift          (|step[8:2]),
    .coefficients   (coefficients),
    .sample         (read_word),
    .corrected_real (corrected_real),
    .corrected_imag (corrected_imag)
  );

  bf_lane_fft u_fft (
    .core_clock       (core_clk),
    .sample_real      (corrected_real),
    .sample_imag      (corrected_imag),
    .hold_v0_step     (step[STEP_HOLD_V0]),
    .u_twiddle_step   (step[STEP_U_TWIDDLE]),
    .third_power_step (step[STEP_THIRD_POWER]),
    .bin_real         (bin_real),
    .bin_imag         (bin_imag)
  );

  // --------------------------------------------------------------------------
  // Row output
  // --------------------------------------------------------------------------

  bf_lane_output u_output (
    .core_clock   (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .bin_real     (bin_real),
    .bin_imag     (bin_imag),
    .load_even    (step[STEP_EVEN_BINS]),
    .load_odd     (step[STEP_ODD_BINS]),
    .bin_step     (step[RELEASE_TO_BIN0-1 +: 8]),
    .row_valid    (row_valid),
    .row_data     (row_data)
  );

endmodule
