# ------------------------------------------------------------------
# pna_unit.sdc  One unit of pna synthesized on its own
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set unit_clocks {}
if {[llength [get_ports -quiet clk]]} {
    create_clock -name clk -period 6.666 [get_ports clk]
    set_clock_uncertainty -setup 0.22 [get_clocks clk]
    set_clock_uncertainty -hold  0.05 [get_clocks clk]
    lappend unit_clocks clk
}
if {[llength [get_ports -quiet host_clk]]} {
    create_clock -name host_clk -period 10.0 [get_ports host_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks host_clk]
    set_clock_uncertainty -hold  0.05 [get_clocks host_clk]
    lappend unit_clocks host_clk
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Electrical limits and port environment
# ------------------------------------------------------------------

set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------
# Unit ports
# ------------------------------------------------------------------

# Neighbouring units leave about a fifth of the period at each edge of a unit. In a unit with both clocks, the
# read side of the FIFO (host_*, pop, rd_*, flush_host) belongs to host_clk.
set host_side {}
if {[llength $unit_clocks] == 2} {
    foreach port [get_ports -quiet {host_* pop rd_* flush_host}] {
        lappend host_side [get_full_name $port]
    }
}
set main_clock [lindex $unit_clocks 0]
set main_edge  [expr {$main_clock eq "clk" ? 1.5 : 2.0}]

foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk host_clk}} {
        continue
    }
    if {$name in $host_side} {
        set_input_delay 2.0 -clock host_clk $port
    } else {
        set_input_delay $main_edge -clock $main_clock $port
    }
}
foreach port [all_outputs] {
    if {[get_full_name $port] in $host_side} {
        set_output_delay 2.0 -clock host_clk $port
    } else {
        set_output_delay $main_edge -clock $main_clock $port
    }
}

# ------------------------------------------------------------------
# Crossings between clk and host_clk
# ------------------------------------------------------------------

if {[llength $unit_clocks] == 2} {
    set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
    set_max_delay 6.5 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
}
