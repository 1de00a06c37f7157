// ============================================================================
// bf_packetizer.sv
// Gate and dump packet sequencing on the output link
// ============================================================================

module bf_packetizer (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Serializer
  input  logic        beat_strobe,
  input  logic        serializer_ready,
  output logic        word_start,
  output logic [31:0] word_data,

  // Drain
  input  logic        drain_valid,
  input  logic        drain_first,
  input  logic [4:0]  drain_gate,
  input  logic [11:0] drain_profile,
  output logic        drain_pop,

  // Packet words
  input  logic        beam_word_valid,
  input  logic [31:0] beam_word,
  input  logic        dump_word_valid,
  input  logic [31:0] dump_word,

  // Dump packets
  input  logic [6:0]  dump_words,
  input  logic [13:0] dump_start,
  input  logic [6:0]  integration_number,
  output logic        dump_fetch,

  // Events
  output logic        gate_header_start,
  output logic        gate_sent
);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_GATE,
    PACKET_DUMP
  } packet_t;

  localparam logic [6:0] GATE_WORDS = 7'd64;

  packet_t     packet;
  logic [6:0]  words_left;
  logic [31:0] next_word;
  logic        next_word_clock;
  logic        slot;
  logic        more_words;
  logic        continue_word;
  logic        start_gate;
  logic        start_dump;
  logic [31:0] gate_header;
  logic [31:0] dump_header;

  // --------------------------------------------------------------------------
  // Headers
  // --------------------------------------------------------------------------

  assign gate_header = {4'hA, drain_profile, 3'b000, drain_gate, 8'h00};
  assign dump_header = {4'hD, dump_words, dump_start, integration_number};

  // --------------------------------------------------------------------------
  // Word choice at each free beat
  // --------------------------------------------------------------------------

  assign slot          = beat_strobe && serializer_ready;
  assign more_words    = packet != PACKET_IDLE && words_left != 7'd0;
  assign continue_word = slot && more_words;
  assign start_gate    = slot && !more_words && drain_valid && drain_first;
  assign start_dump    = slot && !more_words && !(drain_valid && drain_first) && dump_words != 7'd0;

  assign word_start = continue_word || start_gate || start_dump;

  always_comb begin
    if (continue_word)
      word_data = next_word;
    else if (start_gate)
      word_data = gate_header;
    else
      word_data = dump_header;
  end

  // Beam b is popped as word b starts (the header is word 0). Its formatted
  // word is due one word later, and the drain has a full word to present
  // beam b + 1.
  assign drain_pop = drain_valid && (start_gate ||
                     (continue_word && packet == PACKET_GATE && words_left >= 7'd2));

  assign dump_fetch = start_dump ||
                      (continue_word && packet == PACKET_DUMP && words_left >= 7'd2);

  assign gate_header_start = start_gate;
  assign gate_sent         = slot && packet == PACKET_GATE && words_left == 7'd0;

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      packet     <= PACKET_IDLE;
      words_left <= 7'd0;
    end else if (start_gate) begin
      packet     <= PACKET_GATE;
      words_left <= GATE_WORDS;
    end else if (start_dump) begin
      packet     <= PACKET_DUMP;
      words_left <= dump_words;
    end else if (continue_word) begin
      words_left <= words_left - 7'd1;
    end else if (slot) begin
      packet     <= PACKET_IDLE;
    end
  end

  // --------------------------------------------------------------------------
  // Next word
  // --------------------------------------------------------------------------

  bf_clock_gate u_next_word_gate (
    .clock       (core_clk),
    .enable      (beam_word_valid || dump_word_valid),
    .test_enable (scan_en),
    .gated_clock (next_word_clock)
  );

  always_ff @(posedge next_word_clock)
    next_word <= beam_word_valid ? beam_word : dump_word;

endmodule
