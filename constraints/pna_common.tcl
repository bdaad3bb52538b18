# ------------------------------------------------------------------
# pna_common.tcl  Uncertainty, derates, ports and crossings of pna
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks host_clk]
set_clock_uncertainty -hold  0.05 [get_clocks host_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------

set_max_fanout 8 [current_design]

# The flow platform's Liberty of the 256x48 SRAM gives A_DOUT a max_capacitance of "6.4e-14" pF, a unit slip for
# the kit's 0.064 pF, which no load meets. The kit's figure is set here, and sign-off holds those pins to it.
set power_read [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] \
    -filter "direction == output"]
set_max_capacitance 0.064 $power_read

# ------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------

# The hand-off timing views are written without the driving cell, whose delay would otherwise be counted into
# every input arc of the block's Liberty.
if {![info exists ::env(PNA_NO_DRIVER)]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------
# Crossings between clk and host_clk
# ------------------------------------------------------------------

# The readout FIFO's words, Gray pointers and flush states, and each domain's reset flag, are the only paths
# between the two unrelated clocks. Each is bounded to 6.5 ns, under the core period of 6.666 ns, without clock latency and has no hold
# check, because a two-stage synchronizer or a word mux qualified by the synchronized pointer takes it.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]

# The read pointer, the read side's flush state and the host's reset flag return to clk through two-stage
# synchronizers, so they get the same bound.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# rst_n, host_rst_n and their AND, the FIFO reset, are asserted asynchronously and released through a two-stage
# synchronizer in each domain they reach. Their paths keep the crossing bound, and hold against either clock
# does not apply.
set async_resets [get_ports {rst_n host_rst_n}]
set_max_delay 6.5 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
