#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_report_small.py  Power and activity of the small layout
# ------------------------------------------------------------------
"""Writes OUT/power/instances.tsv and OUT/activity/activity.tcl for power_report_small.v, in sign-off's form.

Usage: power_report_small.py OUT
"""

import os
import sys

# Instance, cell, total power in uW, Q toggles per second of a register
INSTANCES = (
    ("clk_root1",                          "sg13g2_buf_8",                     50.0,  None),
    ("clkbuf_0_clk",                       "sg13g2_buf_8",                     30.0,  None),
    ("clkbuf_leaf_0_clk",                  "sg13g2_buf_4",                     20.0,  None),
    ("clkbuf_leaf_0_host_clk",             "sg13g2_buf_2",                     10.0,  None),
    ("clk_delay_root2",                    "sg13g2_buf_4",                     15.0,  None),
    ("u_fft_gate.u_gate",                  "sg13g2_slgcp_1",                    5.0,  None),
    ("clkbuf_leaf_1__00001_",              "sg13g2_inv_4",                     12.0,  None),
    ("sram_clock_window_u_sram",           "sg13g2_buf_2",                      3.0,  None),
    ("u_regs.mode[0]$_DFFE_PP0P_",         "sg13g2_sdfrbpq_1",                  6.0,  1.0e5),
    ("u_regs.mode[1]$_DFFE_PP0P_",         "sg13g2_sdfrbpq_1",                  6.0,  1.0e5),
    ("u_fft.acc[0]$_DFF_PP0_",             "sg13g2_sdfrbpq_1",                  8.0,  2.0e3),
    ("_101_",                              "sg13g2_xor2_1",                     4.0,  None),
    ("hold1",                              "sg13g2_dlygate4sd3_1",              1.0,  None),
    ("u_readout_host.data[0]$_DFF_PP0_",   "sg13g2_sdfrbpq_1",                  7.0,  5.0e6),
    ("window.u_sram",                      "RM_IHPSG13_1P_256x16_c2_bm_bist", 100.0,  None),
    ("spare_0_flop",                       "sg13g2_sdfbbp_1",                   5.0,  0.0),
    ("u_regs.tie_low",                     "sg13g2_tielo",                      0.001, None),
    ("FILLER_0_0",                         "sg13g2_fill_1",                     0.002, None),
    ("FILLER_0_1",                         "sg13g2_decap_4",                    0.003, None),
)

# clk at 150 MHz and host_clk at 100 MHz, in toggles per second
PORTS = (("clk", 3.0e8, 0.5), ("host_clk", 2.0e8, 0.5), ("rst_n", 0.0, 1.0), ("d", 1.0e6, 0.5), ("q", 5.0e6, 0.5))


def tcl_name(name):
    return name.replace("$", "\\$").replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 1
    out = sys.argv[1]
    os.makedirs(os.path.join(out, "power"), exist_ok=True)
    os.makedirs(os.path.join(out, "activity"), exist_ok=True)

    with open(os.path.join(out, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, microwatts, _ in INSTANCES:
            internal = microwatts * 0.7e-6
            switching = microwatts * 0.3e-6
            leakage = 1e-12
            handle.write(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}\n")

    with open(os.path.join(out, "activity", "activity.tcl"), "w") as handle:
        for name, toggles, share in PORTS:
            handle.write(f'set "::so::activity({name})" {{{toggles:g} {share:g}}}\n')
        for name, cell, _, toggles in INSTANCES:
            if toggles is not None:
                handle.write(f'set "::so::activity({tcl_name(name)}.Q)" {{{toggles:g} 0.5}}\n')
                handle.write(f'set "::so::activity({tcl_name(name)}.D)" {{{toggles:g} 0.5}}\n')
    return 0


if __name__ == "__main__":
    sys.exit(main())
