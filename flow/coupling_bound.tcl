# ------------------------------------------------------------------
# coupling_bound.tcl  Routed timing with coupling scaled by a factor
# ------------------------------------------------------------------

set factor $::env(PNA_COUPLING_FACTOR)
set out    $::env(PNA_COUPLING_OUT)
set spef   $::env(PNA_SPEF)
set ::env(PNA_DB) $::env(PNA_BUILD)/final.odb
source flow/setup.tcl

# The SDC is read before the SPEF, so that its port reference pins are picked alike at every factor.
set ::clock_tree_built 1
read_sdc constraints/pna_func.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
if {$factor eq "split"} {
    # Late paths at 2 and early ones at 0 in one session. Its clock reconvergence credit takes the coupling of the
    # common clock path out again.
    read_spef -max -coupling_reduction_factor 2 $spef
    read_spef -min -coupling_reduction_factor 0 $spef
} else {
    read_spef -coupling_reduction_factor $factor $spef
}

file mkdir $out

# ------------------------------------------------------------------
# Wire capacitance as timed
# ------------------------------------------------------------------

with_output_to_variable text {
    report_net_couplings
}
if {![regexp {Wires have ([0-9.]+) fF} $text -> wires]} {
    error "coupling_bound: no wire total in report_net_couplings"
}
set handle [open $out/factor_$factor.wires w]
puts $handle "factor\t$factor"
puts $handle "spef\t$spef"
puts $handle "wires_fF\t$wires"
close $handle
puts "coupling_bound: factor $factor, $wires fF of grounded wire capacitance"

# ------------------------------------------------------------------
# Classes of the timing plan
# ------------------------------------------------------------------

# The classes are drawn as in flow/path_classes.tcl, whose selections must stay the same as these.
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

set classes [list \
    all               {} \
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

# ------------------------------------------------------------------
# Worst path of every endpoint, by class
# ------------------------------------------------------------------

# Each row keeps the path's slack and the clock network delay of its capture side, which is zero where a
# set_max_delay ignores clock latency. Times of path objects are in seconds.
set handle [open $out/factor_$factor.ends w]
puts $handle [join {check class endpoint startpoint group slack_ns capture_clock_ns} \t]
set worst_setup ""
foreach {check delay corner} {setup max slow hold min fast} {
    foreach {name selection} $classes {
        if {$name ne "all" && [llength [lindex $selection 1]] == 0} {
            close $handle
            error "coupling_bound: $name selects no pin"
        }
        set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 {*}$selection]
        if {[llength $ends] == 0} {
            close $handle
            error "coupling_bound: $name has no timed $check path"
        }
        foreach end $ends {
            set slack [expr {[$end slack] * 1e9}]
            puts $handle [join [list $check $name [get_full_name [$end pin]] [get_full_name [$end startpoint]] \
                [$end path_group_name] [format %.6f $slack] [format %.6f [expr {[$end target_clk_delay] * 1e9}]]] \t]
            if {$check eq "setup" && $name eq "all" && ($worst_setup eq "" || $slack < $worst_slack)} {
                set worst_setup $end
                set worst_slack $slack
            }
        }
    }
}
close $handle

# ------------------------------------------------------------------
# Data path of the worst setup path
# ------------------------------------------------------------------

set handle [open $out/factor_$factor.path w]
puts $handle [join {pin net arrival_ns} \t]
foreach point [get_property $worst_setup points] {
    set pin [get_property $point pin]
    set net ""
    catch {set net [get_full_name [get_property $pin net]]}
    puts $handle [join [list [get_full_name $pin] [expr {$net eq "" ? "-" : $net}] [get_property $point arrival]] \t]
}
close $handle

# ------------------------------------------------------------------
# Worst setup path through one pin, for the check of a changed net
# ------------------------------------------------------------------

if {[info exists ::env(PNA_COUPLING_THROUGH)]} {
    set through [get_pins [string map {[ \\[ ] \\]} $::env(PNA_COUPLING_THROUGH)]]
    if {[llength $through] != 1} {
        error "coupling_bound: $::env(PNA_COUPLING_THROUGH) names [llength $through] pins"
    }
    set ends [find_timing_paths -path_delay max -scenes slow -through $through -sort_by_slack]
    if {[llength $ends] == 0} {
        error "coupling_bound: no setup path through $::env(PNA_COUPLING_THROUGH)"
    }
    set end [lindex $ends 0]
    set handle [open $out/factor_$factor.through w]
    puts $handle [join {endpoint group slack_ns capture_clock_ns} \t]
    puts $handle [join [list [get_full_name [$end pin]] [$end path_group_name] \
        [format %.6f [expr {[$end slack] * 1e9}]] [format %.6f [expr {[$end target_clk_delay] * 1e9}]]] \t]
    close $handle
}

# ------------------------------------------------------------------
# Clock arrival at the registers of clk
# ------------------------------------------------------------------

set handle [open $out/factor_$factor.clock w]
puts $handle [join {corner pin early_ns late_ns} \t]
set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
foreach corner {slow fast} {
    foreach pin $sinks {
        with_output_to_variable text {
            report_arrival -scene $corner -digits 6 $pin
        }
        if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            close $handle
            error "coupling_bound: no rising clk arrival at [get_full_name $pin]"
        }
        puts $handle [join [list $corner [get_full_name $pin] $early $late] \t]
    }
}
close $handle
puts "coupling_bound: factor $factor, [llength $sinks] clk sinks, tables in $out"
