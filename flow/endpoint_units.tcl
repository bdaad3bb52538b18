# ------------------------------------------------------------------
# endpoint_units.tcl  Failing setup endpoints counted by unit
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

# Endpoint list at the slow corner
with_output_to_variable text {
    report_checks -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 -format end -digits 4
}

set read 0
array set failing {}
array set worst {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> \
              endpoint required actual slack]} {
        continue
    }
    incr read
    set unit [lindex [split $endpoint .] 0]
    if {[string first / $unit] >= 0 || [string first . $endpoint] < 0} {
        set unit top
    }
    if {![info exists worst($unit)] || $slack < $worst($unit)} {
        set worst($unit) $slack
    }
    if {![info exists failing($unit)]} {
        set failing($unit) 0
    }
    if {$slack < 0} {
        incr failing($unit)
    }
}
if {$read == 0} {
    error "endpoint_units: no endpoint read"
}

# Units by worst slack
set report $::env(PNA_BUILD)/reports/${stage}_endpoint_units.rpt
set handle [open $report w]
puts $handle [format "%-18s %8s %10s" unit failing worst_ns]
set total 0
foreach unit [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
    puts $handle [format "%-18s %8d %10.3f" $unit $failing($unit) $worst($unit)]
    incr total $failing($unit)
}
puts $handle [format "%-18s %8d   of %d endpoints" total $total $read]
close $handle
puts "endpoint_units: $total failing of $read endpoints at the slow corner, $report"
