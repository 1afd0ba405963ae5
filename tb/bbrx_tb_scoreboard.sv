// ============================================================================
// bbrx_tb_scoreboard.sv   Decoder stream checker against the model's words
// ============================================================================

`timescale 1ns/1fs

module bbrx_tb_scoreboard
  import bbrx_tb_pkg::*;
(
  input  logic        clk_1056,
  input  longint      cycle,
  input  logic        armed,
  input  logic [63:0] dec_data,
  input  logic        dec_valid,
  input  logic        dec_ready,
  input  logic        dec_last,
  input  logic        dec_error
);

  // ==========================================================================
  // Expected words
  // ==========================================================================

  logic [63:0] expected [0:2*MAX_DECODER_WORDS-1];
  logic [31:0] packets  [0:MAX_PACKETS*PACKET_FIELDS-1];
  logic [31:0] sizes    [0:SIZE_ENTRIES-1];
  int          packet_count;
  int          word_total;

  initial begin
    $readmemh(case_path("sizes.hex"), sizes);
    packet_count = int'(sizes[SIZE_PACKETS]);
    word_total   = int'(sizes[SIZE_DECODER_WORDS]);
    if (packet_count > MAX_PACKETS || word_total > MAX_DECODER_WORDS)
      fail("case is larger than the scoreboard");
    $readmemh(case_path("packets.hex"), packets, 0, packet_count * PACKET_FIELDS - 1);
    if (word_total > 0)
      $readmemh(case_path("decoder.hex"), expected, 0, 2 * word_total - 1);
  end

  function automatic int field(input int packet_index, input int name);
    return int'(packets[packet_index * PACKET_FIELDS + name]);
  endfunction

  // ==========================================================================
  // Progress, read and steered by the sequencer
  // ==========================================================================

  int     packet = 0;
  int     words  = 0;
  int     ending        [MAX_PACKETS];
  int     received      [MAX_PACKETS];
  bit     error_word    [MAX_PACKETS];
  real    phy_time      [MAX_PACKETS];
  bit     phy_stalled   [MAX_PACKETS];

  // Transfer cycle of the first word of every block, with the count of
  // cycles that dec_ready had been low by then
  longint ready_low = 0;
  int     blocks        [MAX_PACKETS];
  int     block_start   [MAX_PACKETS];
  longint block_cycle   [MAX_PACKETS][MAX_BLOCKS];
  longint block_low     [MAX_PACKETS][MAX_BLOCKS];

  initial begin
    for (int i = 0; i < MAX_PACKETS; i++) begin
      ending[i]      = END_EXACT;
      received[i]    = 0;
      error_word[i]  = 1'b0;
      phy_time[i]    = 0.0;
      phy_stalled[i] = 1'b0;
      blocks[i]      = 0;
      block_start[i] = 0;
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // Sampled half a period before the edge that transfers the word. Nothing
  // is judged before the resets have acted.
  always @(negedge clk_1056) begin
    if (armed && dec_valid === 1'b1 && dec_ready === 1'b1)
      take();
    if (armed && dec_ready !== 1'b1) begin
      ready_low = ready_low + 1;
      if (packet < packet_count && words < PHY_WORDS)
        phy_stalled[packet] = 1'b1;
    end
  end

  // Packets that send nothing are passed over: those cut by a decoder reset
  // once the next word arrives, and those that the case gives no words.
  function automatic bit silent(input int packet_index);
    return ending[packet_index] == END_CUT || field(packet_index, FIELD_DEC_COUNT) == 0;
  endfunction

  function automatic int closed();
    int index;
    index = packet;
    while (index < packet_count && field(index, FIELD_DEC_COUNT) == 0)
      index = index + 1;
    return index;
  endfunction

  task automatic mark_block();
    int rate;
    if (words != block_start[packet] || blocks[packet] >= MAX_BLOCKS)
      return;
    rate = field(packet, FIELD_PAYLOAD) & 7;
    block_cycle[packet][blocks[packet]] = cycle + 1;
    block_low[packet][blocks[packet]]   = ready_low;
    block_start[packet] = block_start[packet] + block_words(blocks[packet] < 2 ? 0 : rate);
    blocks[packet]      = blocks[packet] + 1;
  endtask

  task automatic take();
    int          index;
    logic [63:0] want_data;
    logic [1:0]  want_flags;

    while (packet < packet_count && silent(packet)) begin
      packet = packet + 1;
      words  = 0;
    end
    if (packet >= packet_count)
      fail($sformatf("decoder word %016h after the last packet", dec_data));

    index      = field(packet, FIELD_DEC_FIRST) + words;
    want_data  = expected[2 * index];
    want_flags = expected[2 * index + 1][1:0];

    if (ending[packet] == END_ERROR_WORD && dec_last === 1'b1) begin
      if (dec_data !== 64'h0 || dec_error !== 1'b1)
        fail($sformatf("packet %0d word %0d: final word %016h last %b error %b, expected zero with last and error",
                       packet, words, dec_data, dec_last, dec_error));
      error_word[packet] = 1'b1;
    end else begin
      if (words >= field(packet, FIELD_DEC_COUNT))
        fail($sformatf("packet %0d: word %0d %016h beyond the %0d expected",
                       packet, words, dec_data, field(packet, FIELD_DEC_COUNT)));
      if (ending[packet] == END_ERROR_WORD && want_flags[0])
        fail($sformatf("packet %0d word %0d: %016h where the stream should have ended with an error word",
                       packet, words, dec_data));
      if (dec_data !== want_data || {dec_error, dec_last} !== want_flags)
        miss($sformatf("packet %0d word %0d: expected %016h last %b error %b, got %016h last %b error %b",
                       packet, words, want_data, want_flags[0], want_flags[1],
                       dec_data, dec_last, dec_error));
    end
    if ($test$plusargs("print_words"))
      $display("WORD %0d %0d %016h %0d", packet, words, dec_data, {dec_error, dec_last});

    mark_block();
    words            = words + 1;
    received[packet] = words;
    if (words == PHY_WORDS)
      phy_time[packet] = $realtime;
    if (dec_last === 1'b1) begin
      packet = packet + 1;
      words  = 0;
    end
  endtask

endmodule
