# ------------------------------------------------------------------
# power_report_activity_garbled.sed  The activity of the d port without its probability
# ------------------------------------------------------------------
s/^\(set "::so::activity(d)" {[^ ]*\) [^}]*}/\1}/
