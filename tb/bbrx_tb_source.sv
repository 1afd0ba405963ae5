// ============================================================================
// bbrx_tb_source.sv   Converter model playing a case's stimulus
// ============================================================================

`timescale 1ns/1fs

module bbrx_tb_source
  import bbrx_tb_pkg::*;
(
  input  logic         clk_66,
  input  logic         start,
  input  logic [1:0]   afe_band,
  input  logic [23:0]  afe_gain,
  input  int           settle,
  output logic [511:0] afe_sample,
  output int           captured,
  output int           word_count,
  output int           stimulus_bands,
  output real          first_capture,
  output real          word_period
);

  logic [SIGNAL_WORD-1:0] stimulus   [0:HOP_BANDS*MAX_WORDS-1];
  logic [31:0]            gain_table [0:GAIN_CODES-1];
  logic [1:0]             band_taken [0:MAX_WORDS-1];
  logic [31:0]            sizes      [0:SIZE_ENTRIES-1];
  int                     presented = -1;
  int                     next_word = 0;

  // Code of each branch after each of the last edges, newest first, and the
  // codes and clipped samples of every word presented
  logic [23:0] gain_history [MAX_SETTLE];
  logic [23:0] word_gain    [0:MAX_WORDS-1];
  logic [31:0] clip_mask    [0:MAX_WORDS-1];

  initial begin
    afe_sample    = '0;
    captured      = -1;
    first_capture = 0.0;
    word_period   = 0.0;
    for (int i = 0; i < MAX_SETTLE; i++)
      gain_history[i] = '0;
    $readmemh(case_path("sizes.hex"), sizes);
    word_count     = int'(sizes[SIZE_WORDS]);
    stimulus_bands = int'(sizes[SIZE_BANDS]);
    if (word_count <= 0 || word_count > MAX_WORDS)
      fail($sformatf("stimulus of %0d words does not fit the source", word_count));
    if (stimulus_bands != 1 && stimulus_bands != HOP_BANDS)
      fail($sformatf("stimulus with %0d bands, the source takes 1 or %0d", stimulus_bands, HOP_BANDS));
    $readmemh(case_path("stimulus.hex"), stimulus, 0, stimulus_bands * word_count - 1);
    $readmemh(case_path("converter.hex"), gain_table);
    if (gain_table[32] !== 32'h0001_0000)
      fail($sformatf("converter.hex gives code 32 a gain of %08h, not unity", gain_table[32]));
  end

  // One part through the converter: gain, rounding, then clipping to eight
  // bits
  function automatic logic [7:0] convert(input logic [SIGNAL_BITS-1:0] part, input logic [5:0] code,
                                         inout bit clipped);
    longint value;
    value = (longint'($signed(part)) * longint'(gain_table[code]) + (64'sd1 <<< (CONVERT_SHIFT - 1)))
            >>> CONVERT_SHIFT;
    if (value > 127) begin
      clipped = 1'b1;
      return 8'sd127;
    end
    if (value < -128) begin
      clipped = 1'b1;
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  // Each sample comes from the band that afe_band selected CONVERTER_DELAY
  // samples earlier, or from the only band of the case. The word captured
  // at an edge takes the codes that afe_gain carried after the edge settle
  // words before.
  task automatic converter_word(input int word, output logic [511:0] value);
    int          sample;
    int          band;
    logic [23:0] codes;
    bit          clipped;

    codes           = gain_history[settle - 1];
    word_gain[word] = codes;
    clip_mask[word] = '0;
    for (int s = 0; s < 8; s++) begin
      sample = 8 * word + s - CONVERTER_DELAY;
      if (stimulus_bands == 1)
        band = 0;
      else
        band = (sample < 0) ? int'(afe_band) : int'(band_taken[sample / 8]);
      if (band >= HOP_BANDS)
        fail($sformatf("afe_band %0d selects no band for word %0d", band, word));
      for (int b = 0; b < 4; b++) begin
        clipped = 1'b0;
        value[128 * b + 16 * s +: 8] = convert(stimulus[stimulus_bands * word + band][256 * b + 32 * s +: 16],
                                               codes[6 * b +: 6], clipped);
        value[128 * b + 16 * s + 8 +: 8] = convert(stimulus[stimulus_bands * word + band][256 * b + 32 * s + 16 +: 16],
                                                   codes[6 * b +: 6], clipped);
        clip_mask[word][8 * b + s] = clipped;
      end
    end
  endtask

  // The word on afe_sample at a rising edge is the one captured there
  always @(posedge clk_66) begin
    captured = presented;
    if (presented == 0)
      first_capture = $realtime;
    if (presented == 1)
      word_period = $realtime - first_capture;

    #(DRIVE_DELAY);
    for (int i = MAX_SETTLE - 1; i > 0; i--)
      gain_history[i] = gain_history[i - 1];
    gain_history[0] = afe_gain;
    if (presented >= 0 && presented < word_count)
      band_taken[presented] = afe_band;
    if (start && next_word < word_count) begin
      converter_word(next_word, afe_sample);
      presented  = next_word;
      next_word  = next_word + 1;
    end else begin
      afe_sample = '0;
      presented  = (next_word >= word_count) ? word_count : -1;
    end
  end

  // Clipped samples of the active branches from one sample to another
  function automatic int clipped_samples(input int first, input int last, input bit reduced);
    int count;
    count = 0;
    for (int sample = first; sample < last; sample++) begin
      if (sample < 0 || sample / 8 >= next_word)
        continue;
      for (int b = 0; b < (reduced ? 2 : 4); b++)
        count = count + int'(clip_mask[sample / 8][8 * b + sample % 8]);
    end
    return count;
  endfunction

endmodule
