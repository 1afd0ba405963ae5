// ============================================================================
// bbrx_clock_or.sv   Three-input clock OR wrapper
// ============================================================================

module bbrx_clock_or (
  input  logic clk_in0,
  input  logic clk_in1,
  input  logic clk_in2,
  output logic clk_out
);

  OR3x2_ASAP7_75t_R u_cell (
    .A (clk_in0),
    .B (clk_in1),
    .C (clk_in2),
    .Y (clk_out)
  );

endmodule
