// ============================================================================
// bf_drain_queue.sv
// Gate drain and eight-word output queue
// ============================================================================

module bf_drain_queue (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  // Final sums of a closing gate, straight from the adder
  input  logic        gate_start,
  input  logic        bypass_valid,
  input  logic [2:0]  bypass_slot,
  input  logic [63:0] sum,
  input  logic        gate_half,
  input  logic [4:0]  gate_tag,
  input  logic [11:0] profile_tag,

  // Gate-sum reads
  output logic        read_request,
  output logic [6:0]  read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  // Link unit
  output logic        drain_valid,
  output logic [63:0] drain_data,
  output logic [5:0]  drain_beam,
  output logic [4:0]  drain_gate,
  output logic [11:0] drain_profile,
  output logic        drain_first,
  input  logic        drain_pop
);

  // Beams 0..7 of the last snapshot pass from the adder into the queue, in
  // the FFT's order 0, 4, 2, 6, 1, 5, 3, 7. Slot k holds beam k mod 8, so
  // beams 8..63 are read in order as soon as beam k - 8 has been popped.
  localparam logic [6:0] FIRST_READ = 7'd8;

  logic        active;
  logic        half;
  logic [6:0]  read_beam;
  logic [6:0]  pop_count;
  logic [6:0]  queued;
  logic [7:0]  slot_valid;
  logic [7:0]  slot_load;
  logic [7:0]  slot_clear;
  logic [1:0]  return_valid;
  logic [2:0]  return_slot [2];
  logic        pop;
  logic [63:0] slot_word [8];
  logic [63:0] load_data;

  // --------------------------------------------------------------------------
  // Drain reads
  // --------------------------------------------------------------------------

  assign queued       = read_beam - pop_count;
  assign read_request = active && !read_beam[6] && queued < 7'd8;
  assign read_address = {half, read_beam[5:0]};

  always_ff @(posedge clock) begin
    if (reset) begin
      active       <= 1'b0;
      read_beam    <= FIRST_READ;
      pop_count    <= 7'd0;
      return_valid <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], read_grant};

      if (gate_start) begin
        active    <= 1'b1;
        read_beam <= FIRST_READ;
        pop_count <= 7'd0;
      end else begin
        if (read_grant)
          read_beam <= read_beam + 7'd1;
        if (pop) begin
          pop_count <= pop_count + 7'd1;
          if (pop_count == 7'd63)
            active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    return_slot[0] <= read_beam[2:0];
    return_slot[1] <= return_slot[0];
    if (gate_start) begin
      half          <= gate_half;
      drain_gate    <= gate_tag;
      drain_profile <= profile_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Queue slots
  // --------------------------------------------------------------------------

  assign pop       = drain_pop && drain_valid;
  assign load_data = bypass_valid ? sum : read_data;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_load[slot]  = (bypass_valid && bypass_slot == 3'(slot)) ||
                         (return_valid[1] && return_slot[1] == 3'(slot));
      slot_clear[slot] = pop && pop_count[2:0] == 3'(slot);
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      slot_valid <= '0;
    else if (gate_start)
      slot_valid <= slot_load;
    else
      slot_valid <= (slot_valid & ~slot_clear) | slot_load;
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clock;
    logic [63:0] slot_data;

    bf_clock_gate u_gate (
      .clock       (clock),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock)
      slot_data <= load_data;

    assign slot_word[slot] = slot_data;
  end

  // --------------------------------------------------------------------------
  // Head of the queue
  // --------------------------------------------------------------------------

  assign drain_valid = active && slot_valid[pop_count[2:0]];
  assign drain_data  = slot_word[pop_count[2:0]];
  assign drain_beam  = pop_count[5:0];
  assign drain_first = active && pop_count == 7'd0;

endmodule
