// ============================================================================
// bbrx_correlator.sv   Sign-pattern correlation over half a window
// ============================================================================

module bbrx_correlator (
  input  logic               clk,
  input  logic               upper_half,
  input  logic [127:0]       pattern,
  input  logic [1023:0]      samples,
  input  logic [287:0]       sum_i,
  input  logic [287:0]       sum_q,
  output logic signed [13:0] partial_i,
  output logic signed [13:0] partial_q
);

  localparam int PAIRS = 32;

  // ==========================================================================
  // Pattern half
  // ==========================================================================

  // The correlator adds only the samples of negative sign: nothing, either
  // sample of a pair, or the pair sum. The lag value is then the window sum
  // less twice this, which is formed outside.
  logic [63:0]  signs;

  assign signs = upper_half ? pattern[127:64] : pattern[63:0];

  // ==========================================================================
  // Terms and first level
  // ==========================================================================

  logic signed [8:0] term_i [PAIRS];
  logic signed [8:0] term_q [PAIRS];
  logic signed [9:0] level1_i [PAIRS/2];
  logic signed [9:0] level1_q [PAIRS/2];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_term
    logic [1:0] negative;

    assign negative = signs[2*pair +: 2];

    always_comb begin
      case (negative)
        2'b01:   term_i[pair] = 9'(signed'(samples[32*pair +: 8]));
        2'b10:   term_i[pair] = 9'(signed'(samples[32*pair + 16 +: 8]));
        2'b11:   term_i[pair] = sum_i[9*pair +: 9];
        default: term_i[pair] = '0;
      endcase
      case (negative)
        2'b01:   term_q[pair] = 9'(signed'(samples[32*pair + 8 +: 8]));
        2'b10:   term_q[pair] = 9'(signed'(samples[32*pair + 24 +: 8]));
        2'b11:   term_q[pair] = sum_q[9*pair +: 9];
        default: term_q[pair] = '0;
      endcase
    end
  end

  for (genvar index = 0; index < PAIRS/2; index++) begin : g_level1
    always_ff @(posedge clk) begin
      level1_i[index] <= 10'(term_i[2*index]) + 10'(term_i[2*index + 1]);
      level1_q[index] <= 10'(term_q[2*index]) + 10'(term_q[2*index + 1]);
    end
  end

  // ==========================================================================
  // Levels two and three
  // ==========================================================================

  logic signed [10:0] level2_i [PAIRS/4];
  logic signed [10:0] level2_q [PAIRS/4];
  logic signed [11:0] level3_i [PAIRS/8];
  logic signed [11:0] level3_q [PAIRS/8];

  for (genvar index = 0; index < PAIRS/4; index++) begin : g_level2
    assign level2_i[index] = 11'(level1_i[2*index]) + 11'(level1_i[2*index + 1]);
    assign level2_q[index] = 11'(level1_q[2*index]) + 11'(level1_q[2*index + 1]);
  end

  for (genvar index = 0; index < PAIRS/8; index++) begin : g_level3
    always_ff @(posedge clk) begin
      level3_i[index] <= 12'(level2_i[2*index]) + 12'(level2_i[2*index + 1]);
      level3_q[index] <= 12'(level2_q[2*index]) + 12'(level2_q[2*index + 1]);
    end
  end

  // ==========================================================================
  // Levels four and five
  // ==========================================================================

  logic signed [12:0] level4_i [2];
  logic signed [12:0] level4_q [2];

  for (genvar index = 0; index < 2; index++) begin : g_level4
    assign level4_i[index] = 13'(level3_i[2*index]) + 13'(level3_i[2*index + 1]);
    assign level4_q[index] = 13'(level3_q[2*index]) + 13'(level3_q[2*index + 1]);
  end

  always_ff @(posedge clk) begin
    partial_i <= 14'(level4_i[0]) + 14'(level4_i[1]);
    partial_q <= 14'(level4_q[0]) + 14'(level4_q[1]);
  end

endmodule
