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
# Worst path of each class
# ------------------------------------------------------------------

source scripts/timing_classes.tcl

# Every group's worst paths are asked for, since a class can span several groups and the least slack is taken
# over them all.
set report $::env(PNA_BUILD)/reports/${stage}_path_classes.rpt
set handle [open $report w]
foreach {name selection} [timing_classes] {
    set option [empty_selection $selection]
    if {$option ne ""} {
        close $handle
        error "path_classes: $name selects no pin for $option"
    }
    set paths [find_timing_paths -path_delay max -scenes slow {*}$selection -sort_by_slack \
                   -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        close $handle
        error "path_classes: $name has no timed path"
    }
    set path [worst_path $paths]
    set groups [lsort -unique [lmap candidate $paths {$candidate path_group_name}]]

    # The path object gives seconds
    set line [format "%-16s slack %7.3f ns  arrival %6.3f ns  %s -> %s  (least of %d paths in %s)" $name \
        [expr {[$path slack] * 1e9}] [expr {[$path data_arrival_time] * 1e9}] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]] [llength $paths] [join $groups ", "]]
    puts $handle $line
    puts $line
}
close $handle
