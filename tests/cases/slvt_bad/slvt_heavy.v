// ----------------------------------------------------------------------------
// slvt_heavy.v
// Netlist with three SLVT cells of ten
// ----------------------------------------------------------------------------
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_R g4 (.A(n3), .Y(n4));
  INVx2_ASAP7_75t_R g5 (.A(n4), .Y(n5));
  INVx2_ASAP7_75t_L g6 (.A(n5), .Y(n6));
  INVx2_ASAP7_75t_L g7 (.A(n6), .Y(n7));
  INVx2_ASAP7_75t_R g8 (.A(n7), .Y(n8));
  INVx2_ASAP7_75t_R g9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R g10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
endmodule
