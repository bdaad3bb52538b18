# ------------------------------------------------------------------
# signal_ndr.tcl  Double spacing on the nets of near-critical paths
# ------------------------------------------------------------------

# Sourced by route.tcl once the global routes are repaired. PNA_SIGNAL_NDR=0 leaves every signal net on the
# default rule.
if {[info exists ::env(PNA_SIGNAL_NDR)] && $::env(PNA_SIGNAL_NDR) eq "0"} {
    puts "signal_ndr: off, PNA_SIGNAL_NDR is 0"
    return
}

# Coupling took up to 0.7 ns of setup slack from a path at the slow corner, and a path more than 1.0 ns inside the
# clock on the global routes ended 0.42 ns inside it once routed (integration notes Section 16.4), so every net on
# the worst path of an endpoint within 1.3 ns of the clock takes the rule.
set signal_slack_limit 1.3
set signal_share_limit 1.0

set signal_block [ord::get_db_block]
if {![llength [info procs ndr_worst_share]]} {
    error "signal_ndr: the clock rule's procedures are not loaded"
}

# ------------------------------------------------------------------
# Nets of the near-critical paths
# ------------------------------------------------------------------

set signal_nets [dict create]
set signal_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $signal_slack_limit]
foreach end $signal_ends {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set db_net [$signal_block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL" && [$db_net getNonDefaultRule] eq "NULL"} {
            dict set signal_nets $db_net 1
        }
    }
}
if {![dict size $signal_nets]} {
    error "signal_ndr: no net on a path within $signal_slack_limit ns"
}

create_ndr -name signal_double_spacing -spacing {Metal2:Metal5 *2}
foreach net [dict keys $signal_nets] {
    assign_ndr -ndr signal_double_spacing -net [$net getName]
}
puts [format "signal_ndr: %d nets on the worst paths of %d endpoints within %.1f ns take the rule" \
    [dict size $signal_nets] [llength $signal_ends] $signal_slack_limit]

# ------------------------------------------------------------------
# Room along each route
# ------------------------------------------------------------------

# As for the clock rule, a net keeps the rule only where its route overflows no gcell. The procedures of
# clock_ndr.tcl measure the share.
set signal_ruled [dict keys $signal_nets]
for {set round 0} {$round < 5} {incr round} {
    global_route -congestion_iterations 100 -congestion_report_file $reports/signal_ndr_congestion.rpt
    set kept {}
    foreach net $signal_ruled {
        if {[ndr_worst_share $net] > $signal_share_limit} {
            $net setNonDefaultRule NULL
        } else {
            lappend kept $net
        }
    }
    set dropped [expr {[llength $signal_ruled] - [llength $kept]}]
    puts [format "signal_ndr: round %d, rule kept on %d nets, taken off %d" $round [llength $kept] $dropped]
    set signal_ruled $kept
    if {!$dropped} {
        break
    }
}
