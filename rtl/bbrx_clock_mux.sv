// ============================================================================
// bbrx_clock_mux.sv   Glitch-free core clock multiplexer
// ============================================================================

module bbrx_clock_mux (
  input  logic clk_1056,
  input  logic clk_528,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic reset_n,
  input  logic select_reduced,
  output logic rate_reduced,
  output logic clk_core
);

  logic reset_fast;
  logic request_reduced;
  logic fast_stage1_q;
  logic fast_stage2_q;
  logic slow_stage1_q;
  logic slow_stage2_q;
  logic fast_idle;
  logic slow_idle;
  logic fast_enable;
  logic slow_enable;
  logic clk_fast_gated;
  logic clk_slow_gated;
  logic clk_scan_gated;

  // ==========================================================================
  // Request
  // ==========================================================================

  // The reset is taken on clk_1056, which always runs, because the core
  // clock and the core reset depend on this block choosing a clock first.
  bbrx_reset_sync u_reset (
    .clk     (clk_1056),
    .reset_n (reset_n),
    .reset   (reset_fast)
  );

  assign request_reduced = select_reduced & ~reset_fast;

  // ==========================================================================
  // Enable sequencing
  // ==========================================================================

  // Each side opens only while both stages of the other side are low. Both
  // stages are looked at, so a request that reverses in flight can never
  // leave the two enables high together.
  assign fast_idle = ~(fast_stage1_q | fast_stage2_q);
  assign slow_idle = ~(slow_stage1_q | slow_stage2_q);

  always_ff @(posedge clk_1056) begin
    fast_stage1_q <= ~request_reduced & slow_idle;
    fast_stage2_q <= fast_stage1_q;
  end

  always_ff @(posedge clk_528) begin
    slow_stage1_q <= request_reduced & fast_idle;
    slow_stage2_q <= slow_stage1_q;
  end

  assign fast_enable = fast_stage2_q & ~scan_mode;
  assign slow_enable = slow_stage2_q & ~scan_mode;
  assign rate_reduced = slow_stage2_q;

  // ==========================================================================
  // Gates and output
  // ==========================================================================

  // Test enables are tied low, because scan_en must not open a functional
  // gate while the core shifts on clk_scan.
  bbrx_clock_gate u_gate_fast (
    .clk         (clk_1056),
    .enable      (fast_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_fast_gated)
  );

  bbrx_clock_gate u_gate_slow (
    .clk         (clk_528),
    .enable      (slow_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_slow_gated)
  );

  bbrx_clock_gate u_gate_scan (
    .clk         (clk_scan),
    .enable      (scan_mode),
    .test_enable (1'b0),
    .clk_gated   (clk_scan_gated)
  );

  bbrx_clock_or u_or (
    .clk_in0 (clk_fast_gated),
    .clk_in1 (clk_slow_gated),
    .clk_in2 (clk_scan_gated),
    .clk_out (clk_core)
  );

endmodule
