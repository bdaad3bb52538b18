# ------------------------------------------------------------------
# gate_fft_early.sed  FFT unit gate closed before the last buffer write
# ------------------------------------------------------------------
s/^\( *assign clock_enable = (run ^ run_seen) | tab_we | (dec_valid & run) | \)(|collect_valid)/\1(|collect_valid[3:0])/
