# ------------------------------------------------------------------
# floorplan_turned_sram.sed  Placed DEF with faults the floorplan check must find
# ------------------------------------------------------------------
# bank2 turned a quarter, window without its halo, m_axis_tvalid out of the middle band
s/^\(    - bank2\.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + [A-Z]* ( [0-9-]* [0-9-]* )\) FS/\1 E/
s/^\(    - window\.u_sram RM_IHPSG13_1P_256x16_c2_bm_bist + [A-Z]* ( [0-9-]* [0-9-]* ) [A-Z]*\) + HALO [0-9 ]*;/\1 ;/
/^    - m_axis_tvalid + NET/,/;$/s/+ \(PLACED\|FIXED\) ( \([0-9-]*\) [0-9-]* ) [NSEW]/+ \1 ( \2 9999000 ) S/
