// ============================================================================
// bbrx_regfile_128x64.sv   Two-clock 128 by 64 register file wrapper
// ============================================================================

module bbrx_regfile_128x64 (
  input  logic        test_enable,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clk,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic macro_write_clk;
  logic macro_read_clk;

  // Port clocks, on access cycles only
  bbrx_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .clk_gated   (macro_write_clk)
  );

  // The read gate takes a wider enable than read_enable, formed without the
  // late dec_ready, so that the decoder's ready still meets the macro's pin.
  bbrx_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .clk_gated   (macro_read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (macro_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_gate_open : assert (read_clock_enable);
    end
  end

endmodule
