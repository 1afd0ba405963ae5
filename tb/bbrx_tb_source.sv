// ============================================================================
// bbrx_tb_source.sv   Converter word source playing a case's stimulus
// ============================================================================

`timescale 1ns/1fs

module bbrx_tb_source
  import bbrx_tb_pkg::*;
(
  input  logic         clk_66,
  input  logic         start,
  output logic [511:0] afe_sample,
  output int           captured,
  output int           word_count,
  output real          first_capture,
  output real          word_period
);

  logic [511:0] stimulus [0:MAX_WORDS-1];
  logic [31:0]  sizes    [0:SIZE_ENTRIES-1];
  int           presented = -1;
  int           next_word = 0;

  initial begin
    afe_sample    = '0;
    captured      = -1;
    first_capture = 0.0;
    word_period   = 0.0;
    $readmemh(case_path("sizes.hex"), sizes);
    word_count = int'(sizes[SIZE_WORDS]);
    if (word_count <= 0 || word_count > MAX_WORDS)
      fail($sformatf("stimulus of %0d words does not fit the source", word_count));
    $readmemh(case_path("stimulus.hex"), stimulus, 0, word_count - 1);
  end

  // The word on afe_sample at a rising edge is the one captured there
  always @(posedge clk_66) begin
    captured = presented;
    if (presented == 0)
      first_capture = $realtime;
    if (presented == 1)
      word_period = $realtime - first_capture;

    #(DRIVE_DELAY);
    if (start && next_word < word_count) begin
      afe_sample = stimulus[next_word];
      presented  = next_word;
      next_word  = next_word + 1;
    end else begin
      afe_sample = '0;
      presented  = (next_word >= word_count) ? word_count : -1;
    end
  end

endmodule
