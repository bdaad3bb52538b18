# ------------------------------------------------------------------
# hold_share_over.def  DEF whose hold buffers exceed 8% of cell area
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_share_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - hold1 sg13g2_buf_2 + PLACED ( 0 0 ) N ;
    - hold2 sg13g2_buf_2 + PLACED ( 4800 0 ) N ;
    - gate_0 sg13g2_nand2_1 + PLACED ( 14400 0 ) N ;
    - gate_1 sg13g2_nor2_1 + PLACED ( 24000 0 ) N ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 14400 3780 ) FS ;
    - filler_0 sg13g2_fill_8 + PLACED ( 28800 0 ) N ;
    - filler_1 sg13g2_fill_8 + PLACED ( 28800 3780 ) FS ;
END COMPONENTS
END DESIGN
