# ------------------------------------------------------------------
# eco_turned_sram.sed  Routed DEF with one SRAM turned over
# ------------------------------------------------------------------
s/^\(    - bank2\.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( [0-9-]* [0-9-]* )\) FS/\1 N/
