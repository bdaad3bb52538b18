// ------------------------------------------------------------------
// view_derates.v  One register between buffers, for the view writer
// ------------------------------------------------------------------

module view_derates (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_1, clk_2, d_1, q_0;

  sg13g2_buf_2 u_clk_1 (.A(clk), .X(clk_1));
  sg13g2_buf_2 u_clk_2 (.A(clk_1), .X(clk_2));
  sg13g2_buf_2 u_d (.A(d), .X(d_1));
  sg13g2_dfrbp_1 u_reg (.CLK(clk_2), .D(d_1), .RESET_B(1'b1), .Q(q_0), .Q_N());
  sg13g2_buf_2 u_q (.A(q_0), .X(q));
endmodule
