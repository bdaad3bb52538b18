# ------------------------------------------------------------------
# banned_delay_cell.sed  Layout with one buffer swapped for a delay cell
# ------------------------------------------------------------------
0,/^\(    - [^ ]*\) sg13g2_buf_2 /s//\1 sg13g2_dlygate4sd3_1 /
