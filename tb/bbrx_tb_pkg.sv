// ============================================================================
// bbrx_tb_pkg.sv   Shared constants and helpers of the receiver testbench
// ============================================================================

package bbrx_tb_pkg;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_WORDS         = 32768;
  localparam int MAX_PACKETS       = 16;
  localparam int MAX_DECODER_WORDS = 16384;
  localparam int MAX_WRITES        = 64;
  localparam int MAX_BAND_CHANGES  = 2048;
  localparam int MAX_GAIN_CHANGES  = 1024;
  localparam int MAX_BLOCKS        = 64;
  localparam int MAX_MOVES         = 16;
  localparam int PACKET_FIELDS     = 24;
  localparam int CLIP_FIELDS       = 9;

  // sizes.hex
  localparam int SIZE_WORDS         = 0;
  localparam int SIZE_PACKETS       = 1;
  localparam int SIZE_DECODER_WORDS = 2;
  localparam int SIZE_WRITES        = 3;
  localparam int SIZE_BAND_CHANGES  = 4;
  localparam int SIZE_FIELDS        = 5;
  localparam int SIZE_GAIN_CHANGES  = 6;
  localparam int SIZE_BANDS         = 7;
  localparam int SIZE_MOVES         = 8;
  localparam int SIZE_REFERENCE     = 9;
  localparam int SIZE_ENTRIES       = 10;

  // Converter. A case with one word per band follows afe_band: a band
  // selected at the edge that captures word w reaches the converter output
  // from sample 8w + CONVERTER_DELAY on. HOP.LEAD at its default of 2 words
  // covers this delay exactly.
  localparam int HOP_BANDS       = 3;
  localparam int CONVERTER_DELAY = 16;

  // The signal ahead of the converter has 16 bits a part with four fraction
  // bits, and a code's gain is in units of 2^-16.
  localparam int GAIN_CODES     = 64;
  localparam int SIGNAL_BITS    = 16;
  localparam int SIGNAL_WORD    = 4 * 8 * 2 * SIGNAL_BITS;
  localparam int CONVERT_SHIFT  = 20;
  localparam int MAX_SETTLE     = 16;

  // gains.hex kinds
  localparam int GAIN_END    = 0;
  localparam int GAIN_BLOCK  = 1;
  localparam int GAIN_STEP   = 2;
  localparam int GAIN_RETURN = 3;

  // clips.hex: section starts, the sample after the packet, and counts
  localparam int CLIP_SECTIONS = 4;
  // packets.hex
  localparam int FIELD_START      = 0;
  localparam int FIELD_BODY       = 1;
  localparam int FIELD_LATCH      = 2;
  localparam int FIELD_END        = 3;
  localparam int FIELD_PAYLOAD    = 4;
  localparam int FIELD_REQUEST    = 5;
  localparam int FIELD_ERROR      = 6;
  localparam int FIELD_DEC_FIRST  = 7;
  localparam int FIELD_DEC_COUNT  = 8;
  localparam int FIELD_CONTROL    = 9;
  localparam int FIELD_TFC        = 10;
  localparam int FIELD_SCALE      = 11;
  localparam int FIELD_CFO        = 12;
  localparam int FIELD_TIMING     = 13;
  localparam int FIELD_BAND_FIRST = 14;
  localparam int FIELD_BAND_COUNT = 15;
  localparam int FIELD_CONFIG_AT  = 16;
  localparam int FIELD_SYNC       = 17;
  localparam int FIELD_PATTERN    = 18;
  localparam int FIELD_AGC        = 22;
  localparam int FIELD_AGC_STEP   = 23;

  // When a packet's changed configuration is written
  localparam int CONFIG_DURING      = 0;
  localparam int CONFIG_AFTER_END   = 1;
  localparam int CONFIG_IN_PREAMBLE = 2;

  // Payload request placement
  localparam int REQUEST_EARLY       = 0;
  localparam int REQUEST_AT_DEADLINE = 1;
  localparam int REQUEST_LATE        = 2;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONTROL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_EVENTS    = 12'h00C;
  localparam logic [11:0] ADDR_OVERFLOW  = 12'h010;
  localparam logic [11:0] ADDR_TFC       = 12'h014;
  localparam logic [11:0] ADDR_SYNC      = 12'h018;
  localparam logic [11:0] ADDR_AGC       = 12'h01C;
  localparam logic [11:0] ADDR_HOP       = 12'h020;
  localparam logic [11:0] ADDR_SCALE     = 12'h024;
  localparam logic [11:0] ADDR_PAYLOAD   = 12'h028;
  localparam logic [11:0] ADDR_CFO       = 12'h02C;
  localparam logic [11:0] ADDR_TIMING    = 12'h030;
  localparam logic [11:0] ADDR_PACKETS   = 12'h034;
  localparam logic [11:0] ADDR_AGC_STEP  = 12'h038;
  localparam logic [11:0] ADDR_PATTERN_A = 12'h040;
  localparam logic [11:0] ADDR_PATTERN_B = 12'h060;
  localparam logic [11:0] ADDR_CE_REF    = 12'h080;
  localparam logic [11:0] ADDR_PILOT_REF = 12'h0A0;

  localparam logic [31:0] ID_VALUE = 32'h4242_5258;

  // STATUS bits
  localparam int STATUS_ACTIVE    = 0;
  localparam int STATUS_RATE      = 1;
  localparam int STATUS_SWITCHING = 2;
  localparam int STATUS_CONFIG    = 4;
  localparam int STATUS_TAKEN     = 5;

  // EVENTS bits
  localparam logic [31:0] EVENT_DONE   = 32'h1;
  localparam logic [31:0] EVENT_ERROR  = 32'h2;
  localparam logic [31:0] EVENT_HEADER = 32'h4;

  // Error codes
  localparam int ERROR_NONE       = 0;
  localparam int ERROR_LATE       = 1;
  localparam int ERROR_TIMEOUT    = 2;
  localparam int ERROR_DEINT      = 3;
  localparam int ERROR_CORE_RESET = 4;
  localparam int ERROR_DEC_RESET  = 5;
  localparam int ERROR_AFE_RESET  = 6;

  // ==========================================================================
  // Timing
  // ==========================================================================

  // Inputs change this long after a rising edge. A nonblocking assignment at
  // the edge itself is seen by the block's flops at that same edge in the
  // simulator, so every driver waits this step first.
  localparam real DRIVE_DELAY = 0.001;

  // ==========================================================================
  // Decoder stream
  // ==========================================================================

  // The PHY header leaves in the first eight words of a packet
  localparam int PHY_WORDS = 8;

  // How the stream of a packet is expected to end
  localparam int END_EXACT      = 0;
  localparam int END_ERROR_WORD = 1;
  localparam int END_CUT        = 2;

  function automatic int block_words(input int rate);
    int values;
    values = (rate <= 1) ? 300 : (rate <= 4) ? 600 : 1200;
    return (values + 15) / 16;
  endfunction

  // ==========================================================================
  // Run name and failure
  // ==========================================================================

  function automatic string test_name();
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    return name;
  endfunction

`ifndef BBRX_CASES
`define BBRX_CASES "tests/cases"
`endif

  function automatic string case_path(input string file);
    return {`BBRX_CASES, "/", test_name(), "/", file};
  endfunction

  task automatic fail(input string message);
    $display("[%0.1f ns] BENCH FAIL %s", $realtime, message);
    $error("%s", message);
    $finish;
  endtask

  // With +record a miss of the datapath's results is listed and the run
  // goes on, so that one run gives every figure of a design that fails. The
  // run still fails at its end.
  int misses = 0;

  function automatic bit recording();
    return $test$plusargs("record");
  endfunction

  task automatic miss(input string message);
    if (!recording())
      fail(message);
    misses = misses + 1;
    $display("[%0.1f ns] BENCH MISS %s", $realtime, message);
  endtask

endpackage
