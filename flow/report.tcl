# ------------------------------------------------------------------
# report.tcl  Timing summary of a layout stage
# ------------------------------------------------------------------

# Worst and total negative slack of one corner and side, from the endpoint list
proc corner_slack {scene side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -format end \
            -digits 4
    }
    set worst ""
    set total 0.0
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^\S+(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> required actual slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    if {$worst eq ""} {
        error "report: no endpoint read for $side at $scene"
    }
    return [list $worst $total $count]
}

# Functional figures of a stage: test controls held at 0, both corners, both sides
proc report_stage {stage} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set report $::env(PNA_BUILD)/reports/${stage}_timing.rpt
    file mkdir [file dirname $report]
    set summary {}
    foreach scene {slow fast} {
        foreach side {max min} {
            lassign [corner_slack $scene $side] worst total count
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            lappend summary [format "%s: %-5s %-5s WNS %7.3f ns  TNS %9.3f ns  %5d failing" $stage $scene $kind \
                $worst $total $count]
        }
    }
    set handle [open $report w]
    puts $handle [join $summary \n]
    close $handle
    puts [join $summary \n]
    report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end -digits 3 >> $report
    report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -format end -digits 3 >> $report
    report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format end -digits 3 >> $report
    report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew cap fanout} \
        -digits 3 >> $report
    report_clock_skew -setup -scenes slow -digits 3 >> $report
    report_clock_skew -hold -scenes fast -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}
