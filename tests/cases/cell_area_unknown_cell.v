// ------------------------------------------------------------------
// cell_area_unknown_cell.v  Netlist with a cell that no LEF holds
// ------------------------------------------------------------------

module cell_area_unknown_cell (a, b, y);
  input a, b;
  output y;
  sg13g2_nand7_1 gate (.A(a), .B(b), .Y(y));
endmodule
