// ============================================================================
// bf_link_out.sv
// Output link, lag accumulation and dumps
// ============================================================================

module bf_link_out #(
  // Cycles from the release of a gate's last snapshot to drain_valid of its
  // beam 0. Its parity places that cycle on a beat strobe.
  parameter int RELEASE_TO_DRAIN = 31
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Settings
  input  logic [4:0]  out_shift,
  input  logic [4:0]  lag_in_shift,
  input  logic [3:0]  lag_out_shift,
  input  logic [15:0] integration,
  input  logic [5:0]  gates,

  // Alignment and profiles
  input  logic        first_release,
  input  logic        aligned,
  input  logic        align_lost,
  input  logic        profile_start,
  input  logic [11:0] profile_number,
  input  logic        gate_closing,

  // Drain
  input  logic        drain_valid,
  input  logic [63:0] drain_data,
  input  logic [5:0]  drain_beam,
  input  logic [4:0]  drain_gate,
  input  logic [11:0] drain_profile,
  input  logic        drain_first,
  output logic        drain_pop,

  // Output link
  output logic        tx_fclk,
  output logic [3:0]  tx_data,

  // Status
  output logic        lag_saturated,
  output logic        dump_active,
  output logic        gate_sent,
  output logic        dump_done
);

  localparam bit STROBE_PARITY = RELEASE_TO_DRAIN % 2 != 0;

  logic               aligned_held;
  logic               divider_clock;
  logic [3:0]         serializer_data;
  logic               alignment_end;
  logic               beat_strobe;
  logic               clock_toggle;
  logic               serializer_ready;
  logic               word_start;
  logic [31:0]        word_data;
  logic               gate_header_start;
  logic               beam_word_valid;
  logic [31:0]        beam_word;
  logic [6:0]         dump_words;
  logic               dump_ready;
  logic [13:0]        dump_start;
  logic [14:0]        dump_remaining;
  logic               dump_fetch;
  logic [4:0]         dump_gate;
  logic               dump_written;
  logic               dump_read;
  logic [2:0]         dump_ram;
  logic [7:0]         dump_row;
  logic               dump_clear;
  logic               dump_word_valid;
  logic [7:0]         dump_word_select;
  logic [31:0]        dump_word;
  logic [6:0]         integration_number;
  logic               integration_start;
  logic               gate_accumulate;
  logic               gate_done;
  logic               lag_written;
  logic               written_set;
  logic               lag_access_enable;
  logic               lag_access_write;
  logic [2:0]         lag_access_ram;
  logic [7:0]         lag_access_row;
  logic               lag_access_clear;
  logic [7:0]         update_select;
  logic signed [32:0] update_value;

  // Unused, because each drained beam carries its own profile number
  logic [11:0] unused_profile_number;
  assign unused_profile_number = profile_number;

  // --------------------------------------------------------------------------
  // Alignment end
  // --------------------------------------------------------------------------

  // A cleared run bit ends alignment without align_lost
  always_ff @(posedge core_clk) begin
    if (core_reset)
      aligned_held <= 1'b0;
    else
      aligned_held <= aligned;
  end

  assign alignment_end = align_lost || (aligned_held && !aligned);

  // ==========================================================================
  // Divider and serializer
  // ==========================================================================

  bf_tx_divider #(
    .STROBE_PARITY (STROBE_PARITY)
  ) u_divider (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .first_release (first_release),
    .tx_fclk       (divider_clock),
    .beat_strobe   (beat_strobe),
    .clock_toggle  (clock_toggle)
  );

  bf_ddr_serializer u_serializer (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .beat_strobe  (beat_strobe),
    .clock_toggle (clock_toggle),
    .word_start   (word_start),
    .word_data    (word_data),
    .ready        (serializer_ready),
    .tx_data      (serializer_data)
  );

  // Output flops beside the east pins. They copy the divider and serializer
  // one cycle later, so pulse widths and the data window are unchanged, and
  // the divider's own fanout stays free of the pins.
  always_ff @(posedge core_clk) begin
    tx_fclk <= divider_clock;
    tx_data <= serializer_data;
  end

  // ==========================================================================
  // Packets and scheduling
  // ==========================================================================

  bf_packetizer u_packetizer (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .beat_strobe        (beat_strobe),
    .serializer_ready   (serializer_ready),
    .word_start         (word_start),
    .word_data          (word_data),
    .drain_valid        (drain_valid),
    .drain_first        (drain_first),
    .drain_gate         (drain_gate),
    .drain_profile      (drain_profile),
    .drain_pop          (drain_pop),
    .beam_word_valid    (beam_word_valid),
    .beam_word          (beam_word),
    .dump_word_valid    (dump_word_valid),
    .dump_word          (dump_word),
    .dump_words         (dump_words),
    .dump_start         (dump_start),
    .integration_number (integration_number),
    .dump_fetch         (dump_fetch),
    .gate_header_start  (gate_header_start),
    .gate_sent          (gate_sent)
  );

  bf_link_scheduler u_scheduler (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .profile_start     (profile_start),
    .alignment_end     (alignment_end),
    .gate_closing      (gate_closing),
    .gate_header_start (gate_header_start),
    .dump_ready        (dump_ready),
    .dump_remaining    (dump_remaining),
    .dump_words        (dump_words)
  );

  // ==========================================================================
  // Integration and dump control
  // ==========================================================================

  bf_integration_control u_integration (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .integration        (integration),
    .gates              (gates),
    .profile_start      (profile_start),
    .alignment_end      (alignment_end),
    .gate_closing       (gate_closing),
    .gate_done          (gate_done),
    .gate_accumulate    (gate_accumulate),
    .integration_start  (integration_start),
    .dump_active        (dump_active),
    .dump_done          (dump_done),
    .integration_number (integration_number),
    .dump_ready         (dump_ready),
    .dump_start         (dump_start),
    .dump_remaining     (dump_remaining),
    .dump_fetch         (dump_fetch),
    .dump_gate          (dump_gate),
    .dump_written       (dump_written),
    .dump_read          (dump_read),
    .dump_ram           (dump_ram),
    .dump_row           (dump_row),
    .dump_clear         (dump_clear),
    .dump_word_valid    (dump_word_valid),
    .dump_word_select   (dump_word_select)
  );

  bf_written_flags u_written (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .clear        (integration_start),
    .set          (written_set),
    .lag_gate     (drain_gate),
    .lag_written  (lag_written),
    .dump_gate    (dump_gate),
    .dump_written (dump_written)
  );

  // ==========================================================================
  // Lag unit and accumulators
  // ==========================================================================

  bf_lag_unit u_lag (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .out_shift       (out_shift),
    .lag_in_shift    (lag_in_shift),
    .lag_out_shift   (lag_out_shift),
    .beam_start      (drain_pop),
    .beam_sum        (drain_data),
    .beam_index      (drain_beam),
    .beam_gate       (drain_gate),
    .beam_profile    (drain_profile),
    .beam_first      (drain_first),
    .gate_accumulate (gate_accumulate),
    .gate_written    (lag_written),
    .written_set     (written_set),
    .beam_word_valid (beam_word_valid),
    .beam_word       (beam_word),
    .access_enable   (lag_access_enable),
    .access_write    (lag_access_write),
    .access_ram      (lag_access_ram),
    .access_row      (lag_access_row),
    .access_clear    (lag_access_clear),
    .update_select   (update_select),
    .update_value    (update_value),
    .gate_done       (gate_done)
  );

  // Lag accesses and dump reads never overlap, because the dump starts after
  // the last tagged write and accumulation waits for the dump to finish
  bf_lag_accumulators u_accumulators (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .access_enable (lag_access_enable || dump_read),
    .access_write  (lag_access_enable && lag_access_write),
    .access_ram    (lag_access_enable ? lag_access_ram : dump_ram),
    .access_row    (lag_access_enable ? lag_access_row : dump_row),
    .access_clear  (lag_access_enable ? lag_access_clear : dump_clear),
    .update_select (update_select),
    .update_value  (update_value),
    .saturated     (lag_saturated),
    .read_select   (dump_word_select),
    .read_data     (dump_word)
  );

endmodule
