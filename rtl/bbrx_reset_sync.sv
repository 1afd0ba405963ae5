// ============================================================================
// bbrx_reset_sync.sv   Reset synchronizer for one clock domain
// ============================================================================

module bbrx_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // Assertion is synchronized as well as release, so the flops take no
  // asynchronous clear and the domain resets only while its clock runs.
  always_ff @(posedge clk) begin
    stage1_q <= ~reset_n;
    stage2_q <= stage1_q;
  end

  assign reset = stage2_q;

endmodule
