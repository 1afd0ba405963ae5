// ============================================================================
// clock_mux_buffered.v   Core clock mux whose rate state passes two buffers
// ============================================================================

module clock_mux_buffered (clk_1056, clk_528, clk_scan, scan_mode, rst_core_n, request_d, seen_q);
  input clk_1056;
  input clk_528;
  input clk_scan;
  input scan_mode;
  input rst_core_n;
  input request_d;
  output seen_q;
  wire clk_core;
  wire clk_fast_gated;
  wire clk_slow_gated;
  wire clk_scan_gated;
  wire fast_enable;
  wire slow_enable;
  wire request_qn;
  wire request;
  wire request_reduced;
  wire reset_set;
  wire reset_stage1_qn;
  wire reset_stage1;
  wire reset_fast_n;
  wire fast_stage1_qn;
  wire fast_stage1_d;
  wire fast_stage2_qn;
  wire fast_stage2_d;
  wire slow_stage1_qn;
  wire slow_stage1_d;
  wire slow_stage2_qn;
  wire slow_stage2_hold;
  wire slow_stage2_qn_buffered;
  wire slow_stage2_d;
  wire not_request_reduced;
  wire seen_qn;
  wire seen_d;
  wire tie_low;

  TIELOx1_ASAP7_75t_R tie (.L(tie_low));

  DFFHQNx1_ASAP7_75t_R \u_control.rate_request_q  (.QN(request_qn), .CLK(clk_core), .D(request_d));
  INVx1_ASAP7_75t_R request_invert (.Y(request), .A(request_qn));
  DFFHQNx1_ASAP7_75t_R \u_control.rate_seen_q  (.QN(seen_qn), .CLK(clk_core), .D(seen_d));
  INVx1_ASAP7_75t_R seen_invert (.Y(seen_q), .A(seen_qn));
  INVx1_ASAP7_75t_R rate_invert (.Y(seen_d), .A(slow_stage2_qn_buffered));

  INVx1_ASAP7_75t_R reset_invert (.Y(reset_set), .A(rst_core_n));
  DFFHQNx1_ASAP7_75t_R \u_clock_mux.u_reset.stage1_q  (.QN(reset_stage1_qn), .CLK(clk_1056), .D(reset_set));
  INVx1_ASAP7_75t_R reset_stage1_invert (.Y(reset_stage1), .A(reset_stage1_qn));
  DFFHQNx1_ASAP7_75t_R \u_clock_mux.u_reset.stage2_q  (.QN(reset_fast_n), .CLK(clk_1056), .D(reset_stage1));
  AND2x2_ASAP7_75t_R request_gate (.Y(request_reduced), .A(reset_fast_n), .B(request));
  INVx1_ASAP7_75t_R request_reduced_invert (.Y(not_request_reduced), .A(request_reduced));

  AND3x1_ASAP7_75t_R fast_open (.Y(fast_stage1_d), .A(slow_stage1_qn), .B(slow_stage2_qn_buffered), .C(not_request_reduced));
  DFFHQNx1_ASAP7_75t_R \u_clock_mux.fast_stage1_q  (.QN(fast_stage1_qn), .CLK(clk_1056), .D(fast_stage1_d));
  INVx1_ASAP7_75t_R fast_stage1_invert (.Y(fast_stage2_d), .A(fast_stage1_qn));
  DFFHQNx1_ASAP7_75t_R \u_clock_mux.fast_stage2_q  (.QN(fast_stage2_qn), .CLK(clk_1056), .D(fast_stage2_d));
  AND3x1_ASAP7_75t_R slow_open (.Y(slow_stage1_d), .A(fast_stage1_qn), .B(fast_stage2_qn), .C(request_reduced));
  DFFHQNx1_ASAP7_75t_R \u_clock_mux.slow_stage1_q  (.QN(slow_stage1_qn), .CLK(clk_528), .D(slow_stage1_d));
  INVx1_ASAP7_75t_R slow_stage1_invert (.Y(slow_stage2_d), .A(slow_stage1_qn));
  DFFHQNx1_ASAP7_75t_R \u_clock_mux.slow_stage2_q  (.QN(slow_stage2_qn), .CLK(clk_528), .D(slow_stage2_d));
  BUFx4_ASAP7_75t_R hold1 (.Y(slow_stage2_hold), .A(slow_stage2_qn));
  BUFx3_ASAP7_75t_SL rebuffer1 (.Y(slow_stage2_qn_buffered), .A(slow_stage2_hold));

  NOR2x1_ASAP7_75t_R fast_enable_gate (.Y(fast_enable), .A(scan_mode), .B(fast_stage2_qn));
  NOR2x1_ASAP7_75t_R slow_enable_gate (.Y(slow_enable), .A(scan_mode), .B(slow_stage2_qn_buffered));
  ICGx2_ASAP7_75t_R \u_clock_mux.u_gate_fast.u_cell  (.GCLK(clk_fast_gated), .CLK(clk_1056), .ENA(fast_enable), .SE(tie_low));
  ICGx2_ASAP7_75t_R \u_clock_mux.u_gate_slow.u_cell  (.GCLK(clk_slow_gated), .CLK(clk_528), .ENA(slow_enable), .SE(tie_low));
  ICGx2_ASAP7_75t_R \u_clock_mux.u_gate_scan.u_cell  (.GCLK(clk_scan_gated), .CLK(clk_scan), .ENA(scan_mode), .SE(tie_low));
  OR3x2_ASAP7_75t_R \u_clock_mux.u_or.u_cell  (.Y(clk_core), .A(clk_fast_gated), .B(clk_slow_gated), .C(clk_scan_gated));
endmodule
