// ============================================================================
// bf_lane_reader.sv
// Core-side row pointer, release and discard
// ============================================================================

module bf_lane_reader #(
  parameter int EB_DEPTH = 16
) (
  input  logic                        core_clock,
  input  logic                        core_reset_n,
  input  logic                        link_reset_late,

  // Link-domain state
  input  logic [$clog2(EB_DEPTH):0]   write_gray_rise,
  input  logic [$clog2(EB_DEPTH):0]   write_gray_fall,
  input  logic                        link_running,
  input  logic                        link_slip,
  input  logic                        link_locked,

  // Release interface
  input  logic                        row_release,
  input  logic                        row_discard,
  output logic                        row_ready,
  output logic                        row_first,
  output logic                        eb_error,

  // Buffer read
  output logic [EB_DEPTH*8-1:0]       read_select,
  output logic [$clog2(EB_DEPTH)-1:0] flag_row,
  input  logic                        head_flag,
  input  logic                        second_flag,

  // Status and pipeline control
  output logic [5:0]                  occupancy,
  output logic [$clog2(EB_DEPTH):0]   write_pointer,
  output logic                        locked_sync,
  output logic                        slip_sync,
  output logic                        accept,
  output logic [23:2]                 step
);

  localparam int ROW_BITS     = $clog2(EB_DEPTH);
  localparam int POINTER_BITS = ROW_BITS + 1;

  // --------------------------------------------------------------------------
  // Crossing from the link domain
  // --------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] rise_sync;
  logic [POINTER_BITS-1:0] fall_sync;
  logic                    running_sync;
  logic [POINTER_BITS-1:0] gray_selected;
  logic [POINTER_BITS-1:0] binary_selected;

  bf_sync #(.WIDTH(POINTER_BITS)) u_rise_sync (
    .clock    (core_clock),
    .data_in  (write_gray_rise),
    .data_out (rise_sync)
  );

  bf_sync #(.WIDTH(POINTER_BITS)) u_fall_sync (
    .clock    (core_clock),
    .data_in  (write_gray_fall),
    .data_out (fall_sync)
  );

  bf_sync #(.WIDTH(3)) u_state_sync (
    .clock    (core_clock),
    .data_in  ({link_running, link_slip, link_locked}),
    .data_out ({running_sync, slip_sync, locked_sync})
  );

  // Both copies hold the same value whenever the slip changes, because the
  // writer only moves while locked
  assign gray_selected = slip_sync ? rise_sync : fall_sync;

  always_comb begin
    binary_selected[POINTER_BITS-1] = gray_selected[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
      binary_selected[bit_index] = binary_selected[bit_index+1] ^ gray_selected[bit_index];
  end

  always_ff @(posedge core_clock)
    write_pointer <= binary_selected;

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  logic                    release_q;
  logic                    discard_q;
  logic                    follow;
  logic                    available;
  logic                    busy;
  logic                    take;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] head_occupancy;
  logic [POINTER_BITS-1:0] second_occupancy;

  always_ff @(posedge core_clock) begin
    release_q <= row_release;
    discard_q <= row_discard;
  end

  // The link domain's state arrives here a few cycles late, so after a reset
  // the synchronized pointers can still move with a row that the reset has
  // dropped. The read pointer therefore tracks the writer from a reset until
  // the link domain has been seen stopped, and for as long as it stays so.
  logic link_stale;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n || link_reset_late)
      link_stale <= 1'b1;
    else if (!running_sync)
      link_stale <= 1'b0;
  end

  assign follow    = !core_reset_n || link_reset_late || link_stale || !running_sync;
  assign available = write_pointer != read_pointer;
  assign accept    = release_q && available && !busy && !follow;
  assign take      = accept || (discard_q && !release_q && available && !follow);

  // Status for both possible heads is formed from registers, and the take
  // decision only selects
  assign head_occupancy   = write_pointer - read_pointer;
  assign second_occupancy = write_pointer + ~read_pointer;
  assign flag_row         = read_pointer[ROW_BITS-1:0];

  always_ff @(posedge core_clock) begin
    if (follow)
      read_pointer <= write_pointer;
    else if (take)
      read_pointer <= read_pointer + POINTER_BITS'(1);

    if (follow) begin
      occupancy <= 6'd0;
      row_ready <= 1'b0;
      row_first <= 1'b0;
      eb_error  <= 1'b0;
    end else if (take) begin
      occupancy <= 6'(second_occupancy);
      row_ready <= second_occupancy != '0;
      row_first <= second_occupancy != '0 && second_flag;
      eb_error  <= second_occupancy[ROW_BITS];
    end else begin
      occupancy <= 6'(head_occupancy);
      row_ready <= head_occupancy != '0;
      row_first <= head_occupancy != '0 && head_flag;
      eb_error  <= head_occupancy[ROW_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Row read select
  // --------------------------------------------------------------------------

  logic [2:0]              read_sample;
  logic [EB_DEPTH*8-1:0]   head_select;
  logic [EB_DEPTH*8-1:0]   second_select;

  assign head_select   = (EB_DEPTH*8)'(1) << {read_pointer[ROW_BITS-1:0], 3'b000};
  assign second_select = (EB_DEPTH*8)'(1) << {read_pointer[ROW_BITS-1:0] + ROW_BITS'(1), 3'b000};

  // One-hot slot select, which keeps the read multiplexer shallow. Between
  // rows it rests on sample 0 of the head row.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n)
      read_sample <= 3'd0;
    else if (accept || read_sample != 3'd0)
      read_sample <= read_sample + 3'd1;

    if (accept || (read_sample != 3'd0 && read_sample != 3'd7))
      read_select <= read_select << 1;
    else if (take)
      read_select <= second_select;
    else
      read_select <= head_select;
  end

  // --------------------------------------------------------------------------
  // Pipeline steps after the accepted release
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      step <= '0;
      busy <= 1'b0;
    end else begin
      step <= {step[22:2], accept};
      busy <= accept || |step[22:2];
    end
  end

endmodule
