# ------------------------------------------------------------------
# floorplan_narrow_channel.sed  Placed DEF with the lower row's channel narrowed
# ------------------------------------------------------------------
# bank3 moved 20 um west of its place, so the channel between bank2 and bank3 is 40 um
s/^\(    - bank3\.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + [A-Z]* ( \)1236960\( [0-9-]* ) FS\)/\11216960\2/
