// ============================================================================
// bbrx_pair_adder.sv   Sums of adjacent sample pairs in a stream
// ============================================================================

module bbrx_pair_adder (
  input  logic [1023:0] samples,
  output logic [287:0]  sum_i,
  output logic [287:0]  sum_q
);

  localparam int PAIRS = 32;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic signed [8:0] first_i;
    logic signed [8:0] first_q;
    logic signed [8:0] second_i;
    logic signed [8:0] second_q;

    assign first_i = 9'(signed'(samples[32*pair +: 8]));
    assign first_q = 9'(signed'(samples[32*pair + 8 +: 8]));
    assign second_i = 9'(signed'(samples[32*pair + 16 +: 8]));
    assign second_q = 9'(signed'(samples[32*pair + 24 +: 8]));

    assign sum_i[9*pair +: 9] = first_i + second_i;
    assign sum_q[9*pair +: 9] = first_q + second_q;
  end

endmodule
