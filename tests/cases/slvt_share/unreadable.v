// ---------------------------------------------------------------------
// unreadable.v  Netlist with a statement that is not an instance
// ---------------------------------------------------------------------

module case_top (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_SL g1 (.A(a), .Y(n));
  always @(a) n = a;
  INVx1_ASAP7_75t_R g2 (.A(n), .Y(y));
endmodule
