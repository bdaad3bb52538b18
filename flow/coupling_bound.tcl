# ------------------------------------------------------------------
# coupling_bound.tcl  Routed timing with coupling scaled by a factor
# ------------------------------------------------------------------

set factor $::env(PNA_COUPLING_FACTOR)
set mode   $::env(PNA_COUPLING_MODE)
set out    $::env(PNA_COUPLING_OUT)
set spef   $::env(PNA_SPEF)
set ::env(PNA_DB) $::env(PNA_BUILD)/final.odb
source flow/setup.tcl

# The SDC is read before the SPEF, so that its port reference pins are picked alike at every factor. The shift
# SDC holds scan_en and test_mode at 1 itself.
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc constraints/pna_func.sdc
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    read_sdc constraints/pna_shift.sdc
} else {
    error "coupling_bound: no mode $mode"
}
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
puts $handle "mode\t$mode"
puts $handle "spef\t$spef"
puts $handle "wires_fF\t$wires"
close $handle
puts "coupling_bound: mode $mode, factor $factor, $wires fF of grounded wire capacitance"

# ------------------------------------------------------------------
# Classes of the timing plan
# ------------------------------------------------------------------

source scripts/timing_classes.tcl
set classes [concat [list all {}] [timing_classes] [endpoint_classes]]

# ------------------------------------------------------------------
# Worst path of every endpoint, by class
# ------------------------------------------------------------------

# Launch clock arrival in ns at the clock pin of a path's start, early and late. A port starts with its input
# delay, which coupling does not move, so it counts 0.
proc launch_clock {end corner side} {
    global launch_arrivals
    set start [$end startpoint]
    set name [get_full_name $start]
    if {[string first / $name] < 0} {
        return 0.0
    }
    set clock [get_name [$end startpoint_clock]]
    set key $corner/$clock/$name
    if {![info exists launch_arrivals($key)]} {
        set clock_pin ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
            if {[get_property $pin is_register_clock]} {
                set clock_pin $pin
            }
        }
        if {$clock_pin eq ""} {
            error "coupling_bound: no clock pin beside $name"
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $clock_pin]
        if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
            error "coupling_bound: no rising $clock arrival at [get_full_name $clock_pin]"
        }
        set launch_arrivals($key) [list $early $late]
    }
    return [lindex $launch_arrivals($key) [expr {$side eq "max" ? 1 : 0}]]
}

# Data path of a path end, pin by pin
proc write_points {end file} {
    set handle [open $file w]
    puts $handle [join {pin net arrival_ns} \t]
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set net -
        if {[string first / [get_full_name $pin]] >= 0} {
            set net [get_full_name [get_property $pin net]]
        }
        puts $handle [join [list [get_full_name $pin] $net [get_property $point arrival]] \t]
    }
    close $handle
}

# Each row keeps the path's slack and arrival, the launch clock arrival, and the clock network delay of its
# capture side, which is zero where a set_max_delay ignores clock latency. The count of path ends of each class
# goes beside the table, so that a row lost on the way is seen. Times of path objects are in seconds. The data
# path of the worst setup path is written before the next search, which frees its objects.
set handle [open $out/factor_$factor.ends w]
set counts [open $out/factor_$factor.classes w]
puts $handle [join {check class endpoint startpoint group slack_ns capture_clock_ns launch_clock_ns arrival_ns} \t]
puts $counts [join {check class path_ends} \t]
foreach {check delay corner} {setup max slow hold min fast} {
    foreach {name selection} $classes {
        set option [empty_selection $selection]
        if {$option ne ""} {
            close $handle
            close $counts
            error "coupling_bound: $name selects no pin for $option"
        }
        # A class with no timed path is counted as such, and the report decides whether the mode allows it.
        set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 {*}$selection]
        foreach end $ends {
            puts $handle [join [list $check $name [get_full_name [$end pin]] [get_full_name [$end startpoint]] \
                [$end path_group_name] [format %.6f [expr {[$end slack] * 1e9}]] \
                [format %.6f [expr {[$end target_clk_delay] * 1e9}]] [format %.6f [launch_clock $end $corner $delay]] \
                [format %.6f [expr {[$end data_arrival_time] * 1e9}]]] \t]
        }
        puts $counts [join [list $check $name [llength $ends]] \t]
        if {$check eq "setup" && $name eq "all"} {
            if {[llength $ends] == 0} {
                error "coupling_bound: no timed setup path in mode $mode"
            }
            write_points [worst_path $ends] $out/factor_$factor.path
        }
    }
}
close $handle
close $counts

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
puts "coupling_bound: mode $mode, factor $factor, [llength $sinks] clk sinks, tables in $out"
