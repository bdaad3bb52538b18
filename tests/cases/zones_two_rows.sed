# ------------------------------------------------------------------
# zones_two_rows.sed  Placed DEF with the power row lifted into the lower row
# ------------------------------------------------------------------
# power0 and power1 at the lower row's height, so only two SRAM rows remain
s/^\(    - power[01]\.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + [A-Z]* ( [0-9]* \)15120\( ) FS\)/\1665280\2/
