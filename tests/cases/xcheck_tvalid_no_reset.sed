# ------------------------------------------------------------------
# xcheck_tvalid_no_reset.sed  Host stream register without reset
# ------------------------------------------------------------------
# the first clear of m_axis_tvalid is the one in the reset branch
0,/m_axis_tvalid <= 1'b0;/{/m_axis_tvalid <= 1'b0;/d;}
