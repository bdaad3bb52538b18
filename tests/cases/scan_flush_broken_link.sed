# ------------------------------------------------------------------
# scan_flush_broken_link.sed  Netlist with broken scan chains
# ------------------------------------------------------------------
# chain 3 tied low at its first flop, chains 5 and 6 crossed at their first flops
s/\.SCD(scan_in\[3\])/.SCD(1'b0)/
s/\.SCD(scan_in\[5\])/.SCD(scan_in[@])/
s/\.SCD(scan_in\[6\])/.SCD(scan_in[5])/
s/\.SCD(scan_in\[@\])/.SCD(scan_in[6])/
