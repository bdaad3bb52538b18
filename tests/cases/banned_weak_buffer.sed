# ------------------------------------------------------------------
# banned_weak_buffer.sed  Layout with one buffer resized to the banned drive
# ------------------------------------------------------------------
0,/^\(    - [^ ]*\) sg13g2_buf_4 /s//\1 sg13g2_buf_1 /
