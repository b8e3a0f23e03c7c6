// ---------------------------------------------------------------------
// no_cells.v  Netlist without a standard cell
// ---------------------------------------------------------------------

module case_top (a, y);
  input a;
  output y;
  assign y = a;
endmodule
