# ------------------------------------------------------------------
# enable_duty_probe_dropped.sed  Bind file without one enable counter
# ------------------------------------------------------------------
/\.enable(duty_enable_0)/d
