# ------------------------------------------------------------------
# eco_count_over.def  DEF whose delay cells exceed the ECO bound
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_count_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
COMPONENTS 10 ;
    - hold_0 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - drive_0 sg13g2_buf_2 + PLACED ( 4800 0 ) N ;
    - drive_1 sg13g2_buf_2 + PLACED ( 9600 0 ) N ;
    - gate_0 sg13g2_nand2_1 + PLACED ( 14400 0 ) N ;
    - gate_1 sg13g2_nand2_1 + PLACED ( 19200 0 ) N ;
    - gate_2 sg13g2_nor2_1 + PLACED ( 24000 0 ) N ;
    - gate_3 sg13g2_inv_1 + PLACED ( 28800 0 ) N ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 14400 3780 ) FS ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 28800 3780 ) FS ;
END COMPONENTS
END DESIGN
