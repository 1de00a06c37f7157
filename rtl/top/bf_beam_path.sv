// ============================================================================
// bf_beam_path.sv
// Corner turn, column FFT, rotation, gate sums and drain
// ============================================================================

module bf_beam_path (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [5:0]   gates,

  // Lane rows and releases
  input  logic [7:0]   row_valid,
  input  logic [511:0] row_data_all,
  input  logic         released,
  input  logic         released_first,
  input  logic         aligned,
  input  logic         align_lost,

  // Phase table port
  input  logic         phase_request,
  input  logic         phase_write,
  input  logic [5:0]   phase_address,
  input  logic [27:0]  phase_write_data,
  output logic         phase_ready,
  output logic [27:0]  phase_read_data,

  // Profile and gate events
  output logic         profile_start,
  output logic [11:0]  profile_number,
  output logic         profile_error,
  output logic         gate_closing,

  // Drain
  output logic         drain_valid,
  output logic [63:0]  drain_data,
  output logic [5:0]   drain_beam,
  output logic [4:0]   drain_gate,
  output logic [11:0]  drain_profile,
  output logic         drain_first,
  input  logic         drain_pop
);

  // ==========================================================================
  // Snapshot and gate counting
  // ==========================================================================

  logic        snapshot_accept;
  logic        snapshot_first;
  logic        snapshot_last;
  logic [2:0]  snapshot_slot;
  logic        snapshot_half;
  logic [4:0]  snapshot_gate;
  logic [11:0] snapshot_profile;

  // Ending alignment already clears aligned in the same cycle as align_lost,
  // and aligned alone also covers a run bit that is cleared
  logic unused_align_lost;
  assign unused_align_lost = align_lost;

  bf_gate_counter u_gate_counter (
    .clock            (core_clk),
    .reset            (core_reset),
    .gates            (gates),
    .released         (released),
    .released_first   (released_first),
    .aligned          (aligned),
    .profile_start    (profile_start),
    .profile_number   (profile_number),
    .profile_error    (profile_error),
    .gate_closing     (gate_closing),
    .snapshot_accept  (snapshot_accept),
    .snapshot_first   (snapshot_first),
    .snapshot_last    (snapshot_last),
    .snapshot_slot    (snapshot_slot),
    .snapshot_half    (snapshot_half),
    .snapshot_gate    (snapshot_gate),
    .snapshot_profile (snapshot_profile)
  );

  // ==========================================================================
  // Context of the snapshot in the banks
  // ==========================================================================

  // The release context changes at the next release, which can come before
  // this snapshot's columns are read, so it is held from the first bin on
  logic        row_start;
  logic        front_first;
  logic        front_last;
  logic [2:0]  front_slot;
  logic        front_half;
  logic [4:0]  front_gate;
  logic [11:0] front_profile;

  always_ff @(posedge core_clk) begin
    if (row_start) begin
      front_first   <= snapshot_first;
      front_last    <= snapshot_last;
      front_slot    <= snapshot_slot;
      front_half    <= snapshot_half;
      front_gate    <= snapshot_gate;
      front_profile <= snapshot_profile;
    end
  end

  // ==========================================================================
  // Corner turn and column FFT
  // ==========================================================================

  logic signed [22:0] upper_real;
  logic signed [22:0] upper_imag;
  logic signed [22:0] lower_real;
  logic signed [22:0] lower_imag;
  logic [2:0]         column_phase;
  logic signed [24:0] beam_real;
  logic signed [24:0] beam_imag;

  bf_corner_turn u_corner_turn (
    .clock        (core_clk),
    .reset        (core_reset),
    .row_valid    (row_valid),
    .row_data_all (row_data_all),
    .write_accept (snapshot_accept),
    .write_slot   (snapshot_slot),
    .row_start    (row_start),
    .read_accept  (snapshot_accept),
    .read_slot    (front_slot),
    .upper_real   (upper_real),
    .upper_imag   (upper_imag),
    .lower_real   (lower_real),
    .lower_imag   (lower_imag),
    .column_phase (column_phase)
  );

  bf_column_fft u_column_fft (
    .clock        (core_clk),
    .upper_real   (upper_real),
    .upper_imag   (upper_imag),
    .lower_real   (lower_real),
    .lower_imag   (lower_imag),
    .column_phase (column_phase),
    .beam_real    (beam_real),
    .beam_imag    (beam_imag)
  );

  // ==========================================================================
  // Beam sequence
  // ==========================================================================

  // Stage 0 reads the phase table for the beam that leaves the column FFT
  // three cycles later (ten cycles after the first bin). The tag then follows
  // the beam: gate-sum read in stage 3, add in stage 5, write in stage 6.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       half;
    logic [5:0] position;
  } beam_tag_t;

  localparam int TAG_STAGES = 7;

  logic [5:0]  start_delay;
  logic        sequence_start;
  beam_tag_t   tag [TAG_STAGES];
  logic [5:0]  beam_index [TAG_STAGES];

  always_ff @(posedge core_clk) begin
    if (core_reset)
      start_delay <= '0;
    else
      start_delay <= {start_delay[4:0], row_start && snapshot_accept};
  end

  assign sequence_start = start_delay[5];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tag[0].valid <= 1'b0;
    end else if (sequence_start) begin
      tag[0].valid <= 1'b1;
    end else if (tag[0].position == 6'd63) begin
      tag[0].valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sequence_start) begin
      tag[0].first    <= front_first;
      tag[0].last     <= front_last;
      tag[0].half     <= front_half;
      tag[0].position <= 6'd0;
    end else begin
      tag[0].position <= tag[0].position + 6'd1;
    end
  end

  for (genvar stage = 1; stage < TAG_STAGES; stage++) begin : g_tag
    always_ff @(posedge core_clk) begin
      if (core_reset)
        tag[stage] <= '0;
      else
        tag[stage] <= tag[stage-1];
    end
  end

  // Beam b = 8 kx + ky, with ky bit-reversed in the FFT's output order
  for (genvar stage = 0; stage < TAG_STAGES; stage++) begin : g_beam
    assign beam_index[stage] = {tag[stage].position[5:3], tag[stage].position[0],
                                tag[stage].position[1], tag[stage].position[2]};
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  logic signed [26:0] rotated_real;
  logic signed [26:0] rotated_imag;

  bf_beam_rotation u_rotation (
    .clock            (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .table_read       (tag[0].valid),
    .table_beam       (beam_index[0]),
    .phase_request    (phase_request),
    .phase_write      (phase_write),
    .phase_address    (phase_address),
    .phase_write_data (phase_write_data),
    .phase_ready      (phase_ready),
    .phase_read_data  (phase_read_data),
    .beam_real        (beam_real),
    .beam_imag        (beam_imag),
    .rotated_real     (rotated_real),
    .rotated_imag     (rotated_imag)
  );

  // ==========================================================================
  // Gate accumulation
  // ==========================================================================

  logic [63:0] sum;
  logic        drain_request;
  logic [6:0]  drain_address;
  logic        drain_grant;
  logic [63:0] sum_read_data;

  bf_gate_accumulator u_accumulator (
    .clock         (core_clk),
    .read_valid    (tag[3].valid),
    .read_first    (tag[3].first),
    .read_address  ({tag[3].half, beam_index[3]}),
    .add_first     (tag[5].first),
    .rotated_real  (rotated_real),
    .rotated_imag  (rotated_imag),
    .write_valid   (tag[6].valid),
    .write_address ({tag[6].half, beam_index[6]}),
    .sum           (sum),
    .drain_request (drain_request),
    .drain_address (drain_address),
    .drain_grant   (drain_grant),
    .read_data     (sum_read_data)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic gate_start;
  logic bypass_valid;

  assign bypass_valid = tag[6].valid && tag[6].last && tag[6].position[5:3] == 3'd0;
  assign gate_start   = bypass_valid && tag[6].position[2:0] == 3'd0;

  bf_drain_queue u_drain_queue (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .gate_start    (gate_start),
    .bypass_valid  (bypass_valid),
    .bypass_slot   (beam_index[6][2:0]),
    .sum           (sum),
    .gate_half     (tag[6].half),
    .gate_tag      (front_gate),
    .profile_tag   (front_profile),
    .read_request  (drain_request),
    .read_address  (drain_address),
    .read_grant    (drain_grant),
    .read_data     (sum_read_data),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_beam    (drain_beam),
    .drain_gate    (drain_gate),
    .drain_profile (drain_profile),
    .drain_first   (drain_first),
    .drain_pop     (drain_pop)
  );

endmodule
