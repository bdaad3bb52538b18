// ------------------------------------------------------------------
// gate_nesting_nested.v  One clock gate behind another, which must fail
// ------------------------------------------------------------------

module pna (clk, host_clk, d, q);
  input clk;
  input host_clk;
  input d;
  output [1:0] q;
  wire root, outer_clk, outer_buffered, inner_clk;
  sg13g2_buf_8 clk_root1 (.A(clk), .X(root));
  sg13g2_slgcp_1 \u_outer.u_gate  (.CLK(root), .GATE(d), .SCE(1'b0), .GCLK(outer_clk));
  sg13g2_buf_4 clkbuf_0__00001_ (.A(outer_clk), .X(outer_buffered));
  sg13g2_slgcp_1 \u_inner.u_gate  (.CLK(outer_buffered), .GATE(q[0]), .SCE(1'b0), .GCLK(inner_clk));
  sg13g2_dfrbpq_1 \u_outer.data$_DFF_PP0_  (.CLK(outer_buffered), .D(d), .Q(q[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_inner.data[0]$_DFF_PP0_  (.CLK(inner_clk), .D(q[0]), .Q(q[1]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_inner.data[1]$_DFF_PP0_  (.CLK(inner_clk), .D(q[1]), .Q(), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_host.flag$_DFF_PP0_  (.CLK(host_clk), .D(d), .Q(), .RESET_B(1'b1));
endmodule
