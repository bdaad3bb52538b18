# ------------------------------------------------------------------
# mutant_power_sequence_visible.sed  Header sequence one too high
# ------------------------------------------------------------------
s/^\( *header_sequence <= sequence_number\);$/\1 + 16'd1;/
