// ---------------------------------------------------------------------
// within_limit.v  Two SLVT cells in ten, within the limit
// ---------------------------------------------------------------------

module case_top (a, b, y);
  input a, b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  INVx1_ASAP7_75t_SL g1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_R g3 (.A(n2), .B(b), .Y(n3));
  INVx1_ASAP7_75t_R g4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R g5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L g6 (.A(n5), .Y(n6));
  case_pair u_pair (.a(n6), .y(n8));
  BUFx2_ASAP7_75t_R g9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R g10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_R tap0 ();
endmodule

module case_pair (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_R g7 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R g8 (.A(n), .Y(y));
endmodule
