# ------------------------------------------------------------------
# eco_weak_buffer.sed  Routed DEF with one buffer resized to the banned drive
# ------------------------------------------------------------------
0,/^\(    - [^ ]*\) sg13g2_buf_2 /s//\1 sg13g2_buf_1 /
