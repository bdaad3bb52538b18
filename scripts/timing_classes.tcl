# ------------------------------------------------------------------
# timing_classes.tcl  Path classes of the timing plan
# ------------------------------------------------------------------

# Pins of the cells whose flat names match, by pin name. Flat names hold brackets, so they are matched here and
# not given to the timer as patterns.
proc cell_pins {cell_pattern pin_pattern {skip_patterns {}}} {
    set result {}
    foreach cell [get_cells *] {
        if {![string match $cell_pattern [get_full_name $cell]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            set name [get_property $pin lib_pin_name]
            if {![string match $pin_pattern $name]} {
                continue
            }
            set skipped 0
            foreach skip $skip_patterns {
                if {[string match $skip $name]} {
                    set skipped 1
                }
            }
            if {!$skipped} {
                lappend result $pin
            }
        }
    }
    return $result
}

# Class name, then the options of find_timing_paths that select its paths
proc timing_classes {} {
    set loop_clocks [concat [cell_pins {u_tracker.p\[*} CLK] [cell_pins {u_tracker.f\[*} CLK]]
    set loop_data   [concat [cell_pins {u_tracker.p\[*} D] [cell_pins {u_tracker.f\[*} D]]
    return [list \
        tracker_loop    [list -from $loop_clocks -to $loop_data] \
        tracker_update  [list -to $loop_data] \
        sram_read       [list -from [cell_pins {*.u_sram} A_DOUT*]] \
        correlator_tree [list -to [cell_pins {u_correlator.*} D]] \
        butterfly       [list -to [cell_pins {u_fft.u_mult_*} D]] \
        s_axis_input    [list -from [get_ports s_axis_*]] \
        trig_output     [list -to [get_ports trig_*]] \
        m_axis_ports    [list -through [get_ports m_axis_*]] \
    ]
}

# Endpoint classes that hold repair aims at: every SRAM input but the clocks, and the scan data of the flops
proc endpoint_classes {} {
    return [list \
        sram_input [list -to [cell_pins {*.u_sram} A_* {A_DOUT* A_CLK A_BIST_CLK}]] \
        scan_data  [list -to [cell_pins * SCD]] \
    ]
}

# Option list of a class that names no pin
proc empty_selection {selection} {
    foreach {option pins} $selection {
        if {[llength $pins] == 0} {
            return $option
        }
    }
    return ""
}

# Path of least slack. The timer lists its paths group by group, so the first one need not be the worst.
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    return $worst
}
