# ------------------------------------------------------------------
# power_report_row_removed.sed  instances.tsv without the row of the gate
# ------------------------------------------------------------------
/^u_fft_gate\.u_gate\t/d
