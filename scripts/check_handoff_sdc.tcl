# ------------------------------------------------------------------
# check_handoff_sdc.tcl  One timing session of the hand-off SDC check
# ------------------------------------------------------------------

# PNA_CONSTRAINTS is "handoff" for a plain session on the hand-off SDC alone, or "own" for the block's
# constraints read as sign-off reads them, from the project's root with its helper and a built tree.
set constraints $::env(PNA_CONSTRAINTS)
set sdc         $::env(PNA_SDC)
set spef        $::env(PNA_SPEF)
set report      [file normalize $::env(PNA_REPORT)]

read_lef $::env(PNA_TECH_LEF)
foreach lef $::env(PNA_LEFS) {
    read_lef $lef
}
foreach lib $::env(PNA_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PNA_NETLIST)
link_design pna

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

if {$constraints eq "handoff"} {
    # A hand-off SDC must not reach for another file, which the chip's session does not have. Every file read
    # from within it fails the session.
    foreach command {source include read_sdc} {
        if {[info commands ::$command] eq ""} continue
        rename ::$command ::check_real_$command
        proc ::$command {args} [format {
            if {$::reading} {
                puts "check_handoff_sdc: the SDC runs %s [lindex $args end]"
                error "the SDC reads another file"
            }
            uplevel 1 [list ::check_real_%s {*}$args]
        } $command $command]
    }
    set ::reading 0
    if {![file readable $sdc]} {
        error "$sdc is missing"
    }
    set ::reading 1
    check_real_read_sdc $sdc
    set ::reading 0
    read_spef $spef
} else {
    read_spef $spef
    set ::clock_tree_built 1
    set here [pwd]
    cd $::env(PNA_ROOT)
    foreach file $sdc {
        uplevel #0 [list source $file]
    }
    cd $here
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    read_spef $spef
}

# ------------------------------------------------------------------
# Clocks, worst slacks and the constraints as read
# ------------------------------------------------------------------

set output [open $report.new w]
foreach clock [all_clocks] {
    set sources [lmap pin [$clock sources] { get_full_name $pin }]
    puts $output [join [list clock [get_name $clock] [get_property $clock period] {*}$sources] \t]
}

# Worst slack of each capture clock and of the whole design, setup (max) and hold (min), in ns. Paths that
# start or end at a port are kept apart from those inside the block, because only their timing follows the
# register that the port budgets refer to.
foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    set worst [dict create]
    foreach end $ends {
        set clock [$end target_clk]
        set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        if {[[$end pin] is_top_level_port]} {
            set kind output
        } elseif {[[get_property $end startpoint] is_top_level_port]} {
            set kind input
        } else {
            set kind internal
        }
        set slack [expr {[$end slack] * 1e9}]
        foreach key [list $group/$kind design] {
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
    }
    puts $output [join [list ends $side [llength $ends]] \t]
    dict for {group slack} $worst {
        puts $output [join [list worst $side $group [format %.6f $slack]] \t]
    }
}
close $output

write_sdc -no_timestamp -digits 6 $report.sdc
file rename -force $report.new $report
puts "check_handoff_sdc: session done, $report"
