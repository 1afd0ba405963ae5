// ============================================================================
// ICGx2_ASAP7_75t_R.sv   Simulation model of the integrated clock gate
// ============================================================================

module ICGx2_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latch;

  // Enable latch, open while CLK is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
