# ------------------------------------------------------------------
# power_report_activity_no_q.sed  Activity without the Q pin of u_regs.mode[1]
# ------------------------------------------------------------------
/^set "::so::activity(u_regs\.mode\\\[1\\\]\\\$_DFFE_PP0P_\.Q)"/d
