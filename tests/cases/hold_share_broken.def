# ------------------------------------------------------------------
# hold_share_broken.def  DEF with a cell that no LEF defines
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_share_broken ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
COMPONENTS 3 ;
    - hold1 sg13g2_buf_2 + PLACED ( 0 0 ) N ;
    - gate_0 sg13g2_nand2_9 + PLACED ( 14400 0 ) N ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
END COMPONENTS
END DESIGN
