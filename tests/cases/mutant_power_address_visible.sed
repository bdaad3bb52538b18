# ------------------------------------------------------------------
# mutant_power_address_visible.sed  Power buffer address without reset
# ------------------------------------------------------------------
/^ *power_addr\[n\] *<= '0;$/d
