// ------------------------------------------------------------------
// gate_nesting_pass.v  Two clock gates side by side, which must pass
// ------------------------------------------------------------------

module pna (clk, host_clk, d, q);
  input clk;
  input host_clk;
  input d;
  output [2:0] q;
  wire root, left_clk, right_clk, leaf;
  sg13g2_buf_8 clk_root1 (.A(clk), .X(root));
  sg13g2_slgcp_1 \u_left.u_gate  (.CLK(root), .GATE(d), .SCE(1'b0), .GCLK(left_clk));
  sg13g2_slgcp_1 \u_right.u_gate  (.CLK(root), .GATE(q[0]), .SCE(1'b0), .GCLK(right_clk));
  sg13g2_inv_4 clkbuf_0__00001_ (.A(right_clk), .Y(leaf));
  sg13g2_dfrbpq_1 \u_left.data[0]$_DFF_PP0_  (.CLK(left_clk), .D(d), .Q(q[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_left.data[1]$_DFF_PP0_  (.CLK(left_clk), .D(q[0]), .Q(q[1]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_right.data[0]$_DFF_PP0_  (.CLK(leaf), .D(q[1]), .Q(q[2]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_right.data[1]$_DFF_PP0_  (.CLK(leaf), .D(q[2]), .Q(), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_host.flag$_DFF_PP0_  (.CLK(host_clk), .D(d), .Q(), .RESET_B(1'b1));
endmodule
