# ------------------------------------------------------------------
# enable_duty_change_unbounded.sed  Run log with coef changing on 500 edges
# ------------------------------------------------------------------
s/^\(DUTY value u_regs\.coef probe [^ ]* edges [0-9]* changes \)[0-9]*$/\1500/
