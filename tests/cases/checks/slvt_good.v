// ============================================================================
// slvt_good.v   Ten logic cells, two of them SLVT
// ============================================================================

module slvt_good (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  NAND2xp5_ASAP7_75t_R  g1  (.Y(n1), .A(a), .B(b));
  NOR2xp33_ASAP7_75t_R  g2  (.Y(n2), .A(n1), .B(c));
  INVx1_ASAP7_75t_R     g3  (.Y(n3), .A(n2));
  AND2x2_ASAP7_75t_L    g4  (.Y(n4), .A(n3), .B(a));
  OR2x2_ASAP7_75t_L     g5  (.Y(n5), .A(n4), .B(b));
  XOR2xp5_ASAP7_75t_R   g6  (.Y(n6), .A(n5), .B(c));
  BUFx2_ASAP7_75t_R     g7  (.Y(n7), .A(n6));
  INVx2_ASAP7_75t_SL    g8  (.Y(n8), .A(n7));
  INVx2_ASAP7_75t_SL    g9  (.Y(n9), .A(n8));
  BUFx4_ASAP7_75t_R     g10 (.Y(y), .A(n9));
  TAPCELL_ASAP7_75t_R   tap0 ();
endmodule
