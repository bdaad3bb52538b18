# ------------------------------------------------------------------
# compare_views.tcl  Port slacks of a timing view or the block
# ------------------------------------------------------------------

set side   $::env(PNA_SIDE)
set mode   $::env(PNA_MODE)
set corner $::env(PNA_CORNER)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

define_corners $corner
foreach lib $::env(PNA_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
if {$side eq "model"} {
    read_liberty $::env(PNA_VIEW)
    read_verilog $::env(PNA_WRAPPER)
    link_design pna_wrapper
    if {[llength [get_cells -filter "ref_name == pna" *]] != 1} {
        error "compare: the wrapper holds no instance of the view's cell pna"
    }
} elseif {$side eq "block"} {
    read_verilog $::env(PNA_NETLIST)
    link_design pna
    read_spef $::env(PNA_SPEF)
} else {
    error "compare: side $side is neither model nor block"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The clocks are still ideal while the SDC is read, so at_mean_arrival gives plain -clock budgets, measured from
# the clock ports on both sides. The driving cell is left out, as for the views.
set ::env(PNA_NO_DRIVER) 1
source constraints/pna_$mode.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Worst slack of each port group
# ------------------------------------------------------------------

set groups {
    ingress       from {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}
    markers       to   {trig_burst_start trig_burst_end trig_holdover}
    readout_in    from {m_axis_tready}
    readout_out   to   {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}
    test_controls from {scan_en test_mode}
    scan_in_clk   from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    scan_in_host  from {scan_in[7]}
    scan_out_clk  to   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan_out_host to   {scan_out[7]}
    rst_n         from {rst_n}
    host_rst_n    from {host_rst_n}
}

set checks {}
foreach check $::env(PNA_CHECKS) {
    lappend checks $check [dict get {setup max hold min} $check]
}

set count 0
foreach {group direction names} $groups {
    set ports [get_ports $names]
    if {[llength $ports] == 0} { error "compare: group $group has no port" }
    foreach {check delay} $checks {
        set worst ""
        foreach path [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 50 \
                -endpoint_path_count 1 -sort_by_slack] {
            # A reset's bound without a clock also ends where case analysis stops it, at the test bypass of a
            # reset synchronizer in mode func. That pin checks nothing, and a view has no arc to it.
            set endpoint [get_property $path endpoint]
            if {[get_property $path endpoint_clock] in {"" NULL} && [get_ports -quiet [get_full_name $endpoint]] eq ""} {
                continue
            }
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set ends "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
            }
        }
        if {$worst eq ""} {
            puts "compare: $group $check none"
        } else {
            puts [format "compare: %s %s %.4f %s" $group $check $worst $ends]
        }
        incr count
    }
}
puts "compare: done $count"
