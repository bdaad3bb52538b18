# ------------------------------------------------------------------
# eco_check_over.def  Small ECO DEF with every kind of change
# ------------------------------------------------------------------
# gate_0 removed, hold_0 added, gate_1 resized, gate_2 moved, drive_1 resized and moved, fill cells redone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_check ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 15 ;
    - memory.u_sram RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 10000 40000 ) N + HALO 5000 5000 5000 5000 ;
    - hold_0 sg13g2_buf_2 + PLACED ( 0 0 ) N ;
    - gate_1 sg13g2_nand2_2 + PLACED ( 4800 0 ) N ;
    - gate_2 sg13g2_nor2_1 + PLACED ( 9600 0 ) FN ;
    - gate_3 sg13g2_inv_1 + PLACED ( 14400 0 ) N ;
    - drive_0 sg13g2_buf_2 + PLACED ( 19200 0 ) N ;
    - drive_1 sg13g2_buf_8 + PLACED ( 28800 0 ) N ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 14400 3780 ) FS ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 28800 3780 ) FS ;
    - tie_0 sg13g2_tielo + PLACED ( 43200 3780 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 24000 0 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 24960 0 ) N ;
    - FILLER_0_3 sg13g2_fill_4 + SOURCE DIST + PLACED ( 34560 0 ) N ;
    - FILLER_0_4 sg13g2_fill_1 + SOURCE DIST + PLACED ( 36480 0 ) N ;
END COMPONENTS
END DESIGN
