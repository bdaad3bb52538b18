# ------------------------------------------------------------------
# path_record.tcl  Worst path of each class on sign-off's layout
# ------------------------------------------------------------------

# One mode and one corner a session, on the database and parasitics that sign-off extracted
set mode   $::env(PNA_MODE)
set corner $::env(PNA_CORNER)
set side   [expr {$corner eq "slow" ? "max" : "min"}]
set check  [expr {$side eq "max" ? "setup" : "hold"}]
set signoff_dir $::env(PNA_SIGNOFF)

foreach lib $::env(PNA_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $signoff_dir/layout/final.odb
set spef [glob $signoff_dir/parasitics/${corner}_*.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/pna_$mode.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# Pins of the cells whose flat names match, by pin name. Flat names hold brackets, so they are matched here.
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

set tracker_regs [concat [cell_pins {u_tracker.p\[*} CLK] [cell_pins {u_tracker.f\[*} CLK]]
set tracker_data [concat [cell_pins {u_tracker.p\[*} D] [cell_pins {u_tracker.f\[*} D]]
set sram_inputs  [concat [cell_pins {*.u_sram} A_DIN*] [cell_pins {*.u_sram} A_ADDR*] [cell_pins {*.u_sram} A_WEN] \
                         [cell_pins {*.u_sram} A_MEN] [cell_pins {*.u_sram} A_REN] [cell_pins {*.u_sram} A_BM*]]

set classes [list \
    tracker_loop    [list -from $tracker_regs -to $tracker_data] \
    correlator_tree [list -to [cell_pins {u_correlator.*} D]] \
    butterfly_bank  [list -from [cell_pins {u_fft.*} CLK] -to [cell_pins {bank*.u_sram} A_DIN*]] \
    sram_read       [list -from [cell_pins {*.u_sram} A_DOUT*]] \
    sram_write      [list -to $sram_inputs] \
    west_inputs     [list -from [get_ports {s_axis_*}]] \
    east_inputs     [list -from [get_ports {m_axis_tready host_rst_n}]] \
    east_outputs    [list -to [get_ports {m_axis_t* trig_*}]] \
    crossing_c2h    [list -from [get_clocks clk] -to [get_clocks host_clk]] \
    crossing_h2c    [list -from [get_clocks host_clk] -to [get_clocks clk]] \
    gate_enable     [list -to [cell_pins {*u_gate} GATE]] \
]
if {$mode eq "shift"} {
    lappend classes south_scan_in [list -from [get_ports {scan_in* scan_en}]] \
        south_scan_out [list -to [get_ports {scan_out*}]] \
        scan_chain     [list -to [cell_pins * SCD]]
}
lappend classes all [list]

# ------------------------------------------------------------------
# Worst path of each class
# ------------------------------------------------------------------

# Slack, gates after the startpoint, and the share of the data path's delay that lies in wires (input pins and
# output ports), from the full report with input pins
proc worst_path {side selection} {
    # The body runs outside this procedure, so the command goes in with its arguments substituted.
    set command [list report_checks -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1 \
        -format full -fields {input_pins} -digits 4]
    with_output_to_variable text $command
    set best ""
    foreach block [split [regsub -all {\nStartpoint:} $text "\x01Startpoint:"] \x01] {
        if {![regexp {Startpoint: (\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end]} {
            continue
        }
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
            error "path_record: no slack read for $start -> $end"
        }
        set data [lindex [split $block "\n"] 0]
        set in_data 0
        set gates -1
        set wire 0.0
        set total 0.0
        foreach line [split $block \n] {
            if {[string match "*clock network delay*" $line]} {
                set in_data 1
                continue
            }
            if {[string match "*data arrival time*" $line]} {
                break
            }
            if {!$in_data} {
                continue
            }
            if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin kind]} {
                continue
            }
            set total [expr {$total + $delay}]
            if {$kind eq "in"} {
                continue
            }
            if {$kind eq "out"} {
                set wire [expr {$wire + $delay}]
            } elseif {[string first / $pin] >= 0 && [regexp {/(Q|Q_N|X|Y|A_DOUT\[\d+\]|GCLK|COUT|S)$} $pin]} {
                incr gates
            } else {
                set wire [expr {$wire + $delay}]
            }
        }
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [expr {max($gates, 0)}] [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}] $start $end]
        }
    }
    return $best
}

set report $::env(PNA_REPORT)
set handle [open $report w]
foreach {name selection} $classes {
    set skip 0
    foreach word $selection {
        if {[string match -* $word]} {
            continue
        }
        if {[llength $word] == 0} {
            set skip 1
        }
    }
    if {$skip} {
        close $handle
        error "path_record: $name selects no pin"
    }
    set path [worst_path $side $selection]
    if {$path eq ""} {
        set line [format "%-5s %-4s %-5s %-16s no timed path" $mode $corner $check $name]
    } else {
        lassign $path slack gates wire start end
        set line [format "%-5s %-4s %-5s %-16s slack %7.3f ns  depth %3d  wire %4.1f%%  %s -> %s" $mode $corner \
            $check $name $slack $gates $wire $start $end]
    }
    puts $handle $line
    puts $line
}
close $handle
