# ------------------------------------------------------------------
# enable_duty_register_unknown.sed  Flip-flop list with a register no counter names
# ------------------------------------------------------------------
s/\tu_regs\.coef\t/\tu_regs.coef_unknown\t/
