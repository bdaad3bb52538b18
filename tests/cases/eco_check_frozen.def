# ------------------------------------------------------------------
# eco_check_frozen.def  Small frozen DEF for the ECO change count
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_check ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 14 ;
    - memory.u_sram RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 10000 40000 ) N + HALO 5000 5000 5000 5000 ;
    - gate_0 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - gate_1 sg13g2_nand2_1 + PLACED ( 4800 0 ) N ;
    - gate_2 sg13g2_nor2_1 + PLACED ( 9600 0 ) N ;
    - gate_3 sg13g2_inv_1 + PLACED ( 14400 0 ) N ;
    - drive_0 sg13g2_buf_2 + PLACED ( 19200 0 ) N ;
    - drive_1 sg13g2_buf_4 + PLACED ( 24000 0 ) N ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 14400 3780 ) FS ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 28800 3780 ) FS ;
    - tie_0 sg13g2_tielo + PLACED ( 43200 3780 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 28800 0 ) N ;
    - FILLER_0_1 sg13g2_fill_4 + SOURCE DIST + PLACED ( 32640 0 ) N ;
    - FILLER_0_2 sg13g2_fill_2 + SOURCE DIST + PLACED ( 34560 0 ) N ;
END COMPONENTS
END DESIGN
