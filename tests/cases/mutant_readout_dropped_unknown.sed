# ------------------------------------------------------------------
# mutant_readout_dropped_unknown.sed  record_dropped driven unknown
# ------------------------------------------------------------------
s/^\( *record_dropped <= \)queue_drop;$/\11'bx;/
