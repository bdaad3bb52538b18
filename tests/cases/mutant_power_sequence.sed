# ------------------------------------------------------------------
# mutant_power_sequence.sed  Header sequence register without reset
# ------------------------------------------------------------------
/^ *header_sequence *<= '0;$/d
