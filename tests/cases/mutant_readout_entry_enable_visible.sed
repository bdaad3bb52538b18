# ------------------------------------------------------------------
# mutant_readout_entry_enable_visible.sed  Every queue entry loads on a push
# ------------------------------------------------------------------
s/^\( *\.enable  (queue_accept\) & (queue_tail == 2'(i))),$/\1),/
