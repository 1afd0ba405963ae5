// ============================================================================
// bbrx_sram_64x28.sv   Single-port 64 by 28 SRAM wrapper
// ============================================================================

module bbrx_sram_64x28 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [27:0]  write_data,
  output logic [27:0]  read_data
);

  logic macro_clk;

  // Macro clock, on access cycles only
  bbrx_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .clk_gated   (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
