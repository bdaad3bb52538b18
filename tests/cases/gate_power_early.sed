# ------------------------------------------------------------------
# gate_power_early.sed  Power unit gate closed before the last write
# ------------------------------------------------------------------
s/^\( *assign clock_enable = (run ^ run_seen) | bin_valid | \)(|acc_valid)/\1(|acc_valid[2:0])/
