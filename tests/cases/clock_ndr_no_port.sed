# ------------------------------------------------------------------
# clock_ndr_no_port.sed  Extracted SPEF with the clk port taken off its net
# ------------------------------------------------------------------
/^\*P clk I/d
