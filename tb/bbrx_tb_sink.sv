// ============================================================================
// bbrx_tb_sink.sv   Decoder ready patterns
// ============================================================================

`timescale 1ns/1fs

module bbrx_tb_sink
  import bbrx_tb_pkg::*;
(
  input  logic   clk_1056,
  input  longint cycle,
  input  logic   random_ready,
  input  longint stall_until,
  output logic   dec_ready
);

  initial dec_ready = 1'b1;

  always @(posedge clk_1056) begin
    #(DRIVE_DELAY);
    if (cycle < stall_until)
      dec_ready = 1'b0;
    else if (random_ready)
      dec_ready = $urandom_range(7, 0) < 6;
    else
      dec_ready = 1'b1;
  end

endmodule
