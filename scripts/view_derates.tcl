# ------------------------------------------------------------------
# view_derates.tcl  Timing view of a small netlist, one margin set
# ------------------------------------------------------------------

set margins $::env(PNA_MARGINS)

read_liberty [lindex $::env(PNA_SLOW_LIBS) 0]
read_verilog tests/cases/view_derates.v
link_design view_derates

create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay  1.0 -clock clk [get_ports d]
set_output_delay 1.0 -clock clk [get_ports q]
set_load 0.020 [all_outputs]

# The same derates and clk uncertainty as the block's
if {$margins eq "derates"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
} elseif {$margins eq "uncertainty"} {
    set_clock_uncertainty -setup 0.22 [get_clocks clk]
    set_clock_uncertainty -hold  0.05 [get_clocks clk]
} elseif {$margins ne "plain"} {
    error "view_derates: margins $margins are none of plain, derates, uncertainty"
}

write_timing_model -library_name view_$margins $::env(PNA_OUT)/view_$margins.lib
