# ------------------------------------------------------------------
# gated_regs_settings_closed.sed  Settings gate of the registers tied closed
# ------------------------------------------------------------------
/u_settings_gate (/,/gclk/s/^\( *\.enable  \)(cfg_reg_we | ~rst_n),$/\1(1'b0),/
