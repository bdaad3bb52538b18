// ------------------------------------------------------------------
// cell_area_empty.v  Netlist with ports and no cell
// ------------------------------------------------------------------

module cell_area_empty (a, y);
  input a;
  output y;
  assign y = a;
endmodule
