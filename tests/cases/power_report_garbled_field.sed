# ------------------------------------------------------------------
# power_report_garbled_field.sed  The switching power of hold1 garbled into text
# ------------------------------------------------------------------
s/^\(hold1\tsg13g2_dlygate4sd3_1\t[^\t]*\t\)[^\t]*/\1n\/a/
