# ------------------------------------------------------------------
# enable_duty_zero_edges.sed  Run log whose first group counted no edge
# ------------------------------------------------------------------
/^DUTY group 0 /s/ edges [0-9]* / edges 0 /
