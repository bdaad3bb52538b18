# ------------------------------------------------------------------
# path_classes.tcl  Worst path of each budgeted class
# ------------------------------------------------------------------

set stage $::env(PNA_STAGE)
set ::env(PNA_DB) $::env(PNA_BUILD)/$stage.odb
source flow/setup.tcl

# Clocks ideal before the tree, propagated after it
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc constraints/pna_func.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    read_spef $::env(PNA_BUILD)/$stage.spef
}

# ------------------------------------------------------------------
# Classes of the timing plan
# ------------------------------------------------------------------

# Pins of the cells whose flat names match, by pin name. Flat names hold brackets, so they are matched here and
# not given to the timer as patterns.
proc cell_pins {cell_pattern pin_pattern} {
    set result {}
    foreach cell [get_cells *] {
        if {![string match $cell_pattern [get_full_name $cell]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[string match $pin_pattern [get_property $pin lib_pin_name]]} {
                lappend result $pin
            }
        }
    }
    return $result
}

# Class name, then the pins that its paths start from or end at
set classes [list \
    tracker_loop      [list -from [concat [cell_pins {u_tracker.p\[*} CLK] [cell_pins {u_tracker.f\[*} CLK]] \
                            -to [concat [cell_pins {u_tracker.p\[*} D] [cell_pins {u_tracker.f\[*} D]]] \
    tracker_update    [list -to [concat [cell_pins {u_tracker.p\[*} D] [cell_pins {u_tracker.f\[*} D]]] \
    sram_read         [list -from [cell_pins {*.u_sram} A_DOUT*]] \
    correlator_tree   [list -to [cell_pins {u_correlator.*} D]] \
    butterfly         [list -to [cell_pins {u_fft.u_mult_*} D]] \
    s_axis_input      [list -from [get_ports s_axis_*]] \
    trig_output       [list -to [get_ports trig_*]] \
    m_axis_ports      [list -through [get_ports m_axis_*]] \
]

set report $::env(PNA_BUILD)/reports/${stage}_path_classes.rpt
set handle [open $report w]
foreach {name selection} $classes {
    if {[llength [lindex $selection 1]] == 0} {
        close $handle
        error "path_classes: $name selects no pin"
    }
    set paths [find_timing_paths -path_delay max -scenes slow {*}$selection]
    if {[llength $paths] == 0} {
        close $handle
        error "path_classes: $name has no timed path"
    }
    set path [lindex $paths 0]
    # The path object gives seconds
    set line [format "%-16s slack %7.3f ns  arrival %6.3f ns  %s -> %s" $name [expr {[$path slack] * 1e9}] \
        [expr {[$path data_arrival_time] * 1e9}] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    puts $handle $line
    puts $line
}
close $handle
