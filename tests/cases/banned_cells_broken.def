# ------------------------------------------------------------------
# banned_cells_broken.def  DEF whose component count is wrong
# ------------------------------------------------------------------
VERSION 5.8 ;
DESIGN banned_cells_broken ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
COMPONENTS 3 ;
    - drive_0 sg13g2_buf_2 + PLACED ( 4800 0 ) N ;
    - gate_0 sg13g2_nand2_1 + PLACED ( 14400 0 ) N ;
END COMPONENTS
END DESIGN
