// ------------------------------------------------------------------
// power_report_small.v  Small layout with one cell of each class
// ------------------------------------------------------------------

module pna (clk, host_clk, rst_n, d, q);
  input clk;
  input host_clk;
  input rst_n;
  input d;
  output q;
  wire root, trunk, upper, leaf, gated_clk, gated_leaf, sram_clk, host_leaf;
  wire mode0, mode1, acc, sum, held, tie, spare_q;
  wire [15:0] dout;

  // Clock network
  sg13g2_buf_8 clk_root1 (.A(clk), .X(root));
  sg13g2_buf_4 clk_delay_root2 (.A(root), .X(trunk));
  sg13g2_buf_8 clkbuf_0_clk (.A(trunk), .X(upper));
  sg13g2_buf_4 clkbuf_leaf_0_clk (.A(upper), .X(leaf));
  sg13g2_slgcp_1 \u_fft_gate.u_gate  (.CLK(trunk), .GATE(d), .SCE(tie), .GCLK(gated_clk));
  sg13g2_inv_4 clkbuf_leaf_1__00001_ (.A(gated_clk), .Y(gated_leaf));
  sg13g2_buf_2 sram_clock_window_u_sram (.A(gated_clk), .X(sram_clk));
  sg13g2_buf_2 clkbuf_leaf_0_host_clk (.A(host_clk), .X(host_leaf));

  // Registers and logic
  sg13g2_sdfrbpq_1 \u_regs.mode[0]$_DFFE_PP0P_  (.CLK(leaf), .D(d), .Q(mode0), .RESET_B(rst_n), .SCD(tie), .SCE(tie));
  sg13g2_sdfrbpq_1 \u_regs.mode[1]$_DFFE_PP0P_  (.CLK(leaf), .D(mode0), .Q(mode1), .RESET_B(rst_n), .SCD(tie),
    .SCE(tie));
  sg13g2_sdfrbpq_1 \u_fft.acc[0]$_DFF_PP0_  (.CLK(gated_leaf), .D(sum), .Q(acc), .RESET_B(rst_n), .SCD(tie),
    .SCE(tie));
  sg13g2_xor2_1 _101_ (.A(acc), .B(mode1), .X(sum));
  sg13g2_dlygate4sd3_1 hold1 (.A(acc), .X(held));
  sg13g2_sdfrbpq_1 \u_readout_host.data[0]$_DFF_PP0_  (.CLK(host_leaf), .D(held), .Q(q), .RESET_B(rst_n),
    .SCD(tie), .SCE(tie));
  RM_IHPSG13_1P_256x16_c2_bm_bist \window.u_sram  (.A_CLK(sram_clk), .A_MEN(mode0), .A_WEN(tie), .A_REN(tie),
    .A_ADDR({tie, tie, tie, tie, tie, tie, tie, tie}), .A_DIN({16{acc}}), .A_DOUT(dout));
  sg13g2_sdfbbp_1 spare_0_flop (.CLK(leaf), .D(tie), .Q(spare_q), .Q_N(), .RESET_B(rst_n), .SET_B(rst_n), .SCD(tie),
    .SCE(tie));

  // Ties and fill
  sg13g2_tielo \u_regs.tie_low  (.L_LO(tie));
  sg13g2_fill_1 FILLER_0_0 ();
  sg13g2_decap_4 FILLER_0_1 ();
endmodule
