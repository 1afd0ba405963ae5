// ============================================================================
// bbrx_clock_test_mux.sv   Scan clock select for a domain root
// ============================================================================

module bbrx_clock_test_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // scan_mode is static and changes only in reset, so a plain AND-OR
  // select needs no glitch protection.
  INVx2_ASAP7_75t_R u_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_functional),
    .A2 (scan_mode_n),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
