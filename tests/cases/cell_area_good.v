// ------------------------------------------------------------------
// cell_area_good.v  Small netlist that the area count must read
// ------------------------------------------------------------------

module cell_area_leaf (a, b, y);
  input a, b;
  output y;
  sg13g2_nand2_1 gate (.A(a), .B(b), .Y(y));
endmodule

module cell_area_good (clk, rst_n, a, b, q);
  input clk, rst_n, a, b;
  output [1:0] q;
  wire [1:0] d;
  wire \odd[0] ;
  cell_area_leaf left (.a(a), .b(b), .y(d[0]));
  cell_area_leaf \right[1]  (.a(b), .b(a), .y(\odd[0] ));
  sg13g2_inv_1 invert (.A(\odd[0] ), .Y(d[1]));
  sg13g2_dfrbp_1 \q_reg[0]  (.CLK(clk), .RESET_B(rst_n), .D(d[0]), .Q(q[0]), .Q_N());
  sg13g2_sdfrbp_1 \q_reg[1]  (.CLK(clk), .RESET_B(rst_n), .D(d[1]), .SCD(1'b0), .SCE(1'b0), .Q(q[1]), .Q_N());
  sg13g2_tiehi tie (.L_HI());
endmodule
