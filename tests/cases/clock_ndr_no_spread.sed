# ------------------------------------------------------------------
# clock_ndr_no_spread.sed  Clock report without its rows of the slow corner
# ------------------------------------------------------------------
/^slow /d
