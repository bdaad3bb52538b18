# ------------------------------------------------------------------
# eco_report.tcl  Failure classes and change count of the ECO
# ------------------------------------------------------------------

# The flow platform's Liberty gives the 256x48 SRAM's read pins a limit of 6.4e-14 pF, a unit slip that the SDC
# replaces with the kit's 0.064 pF. The timer keeps the tighter figure, so these pins are counted on their own.
set ::sram_read_pins {power?.u_sram/A_DOUT*}

proc mode_scene {mode corner} {
    expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

# ------------------------------------------------------------------
# Extraction at the three corners
# ------------------------------------------------------------------

# The slow corner is timed with maximum RC and the fast one with minimum RC. The rules hold one nominal model,
# and sign-off takes its capacitance 12% up and down for these, by the unit in its SPEF header. The same copies
# are made here from NAME.spef, as NAME_rcmax.spef and NAME_rcmin.spef.
set ::rc_scale {slow 1.12 typ 1 fast 0.88}

proc extract_corners {name} {
    set nominal $::env(PNA_BUILD)/$name.spef
    extract_parasitics -ext_model_file $::env(PNA_RCX_RULES)
    write_spef $nominal
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    foreach {corner scale} $::rc_scale {
        set file $nominal
        if {$scale != 1} {
            set file $::env(PNA_BUILD)/${name}_rc[expr {$scale > 1 ? "max" : "min"}].spef
            if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
                error "eco: no capacitance unit of 1 PF in $nominal"
            }
            set handle [open $file w]
            puts -nonewline $handle $scaled
            close $handle
        }
        foreach mode {func shift} {
            read_spef -corner [mode_scene $mode $corner] $file
        }
    }
}

# ------------------------------------------------------------------
# Failure classes
# ------------------------------------------------------------------

# Slew, capacitance and fanout violations of one scene, and the SRAM read pins apart
proc limit_violations {scene} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -scenes $scene
    }
    foreach kind {slew capacitance fanout} {
        if {![regexp -line "^max $kind\$" $text]} {
            error "report: no max $kind check at $scene"
        }
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
    }
    set counts [dict create slew 0 capacitance 0 fanout 0 sram 0]
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
            continue
        }
        if {![string match "*(VIOLATED)" $line]} {
            continue
        }
        if {$kind eq ""} {
            error "report: violation outside a check at $scene: $line"
        }
        if {[string match $::sram_read_pins [lindex $line 0]]} {
            dict incr counts sram
        } else {
            dict incr counts $kind
        }
    }
    return $counts
}

proc banned_instances {banned} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $banned} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Table of both modes at the three corners, printed and written to reports/STAGE_classes.rpt. Returns the worst
# setup and hold slack and the count of limit violations, SRAM read pins apart.
proc report_classes {stage banned} {
    set summary [dict create setup inf hold inf limits 0]
    set lines [list [format "%-6s %-5s %-5s %10s %10s %5s %10s %10s %5s %5s %5s %6s %5s" stage mode corner \
        "setup WNS" "setup TNS" fail "hold WNS" "hold TNS" fail slew cap fanout sram]]
    set details {}
    foreach mode {func shift} {
        foreach corner {slow typ fast} {
            set scene [mode_scene $mode $corner]
            lassign [corner_slack $scene max] setup_worst setup_total setup_count
            lassign [corner_slack $scene min] hold_worst hold_total hold_count
            set limits [limit_violations $scene]
            dict set summary setup [expr {min([dict get $summary setup], $setup_worst)}]
            dict set summary hold  [expr {min([dict get $summary hold], $hold_worst)}]
            dict incr summary limits [expr {[dict get $limits slew] + [dict get $limits capacitance] + \
                [dict get $limits fanout]}]
            lappend lines [format "%-6s %-5s %-5s %10.3f %10.3f %5d %10.3f %10.3f %5d %5d %5d %6d %5d" $stage $mode \
                $corner $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count \
                [dict get $limits slew] [dict get $limits capacitance] [dict get $limits fanout] \
                [dict get $limits sram]]
        }
    }
    set cells [banned_instances $banned]
    lappend lines "$stage: [llength $cells] instances of banned cells, whose arcs the updated Liberty lacks"

    set report $::env(PNA_BUILD)/reports/${stage}_classes.rpt
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle [join $lines \n]
    puts $handle "sram: read pins of the 256x48 SRAMs under the Liberty's slipped capacitance limit\n"
    foreach name $cells {
        puts $handle "banned: $name"
    }
    close $handle
    foreach line $lines {
        puts "eco: $line"
    }

    # Worst paths and every violation of each scene
    foreach mode {func shift} {
        set slow [mode_scene $mode slow]
        set fast [mode_scene $mode fast]
        report_checks -path_delay max -scenes $slow -group_path_count 10 -sort_by_slack -format end -digits 3 >> $report
        report_checks -path_delay min -scenes $fast -group_path_count 10 -sort_by_slack -format end -digits 3 >> $report
        report_checks -path_delay max -scenes $slow -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
        report_checks -path_delay min -scenes $fast -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
        foreach corner {slow typ fast} {
            report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes [mode_scene $mode $corner] \
                >> $report
        }
    }
    return $summary
}

# ------------------------------------------------------------------
# Change count
# ------------------------------------------------------------------

proc is_fill {master} {
    string match sg13g2_fill_* $master
}

# Instances with master, place and orientation, signal nets with their pins, ports with their shapes, and the die
proc layout_state {} {
    set block [ord::get_db_block]
    set cells {}
    set blocks {}
    foreach inst [$block getInsts] {
        set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        dict set cells [$inst getName] $entry
        if {[[$inst getMaster] isBlock]} {
            dict set blocks [$inst getName] $entry
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        dict set ports [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set die [$block getDieArea]
    return [dict create cells $cells blocks $blocks nets $nets ports $ports \
        die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}

# Cells added, removed, resized and moved since the start, fill apart, and the signal nets that must be routed
# again: new nets, nets whose pins changed, and nets of every cell that changed or moved
proc layout_changes {start now} {
    set result [dict create added {} removed {} resized {} moved {} fill_added {} fill_removed {} nets {}]
    set start_cells [dict get $start cells]
    set now_cells   [dict get $now cells]
    set changed {}
    dict for {name entry} $now_cells {
        set fill [is_fill [lindex $entry 0]]
        if {![dict exists $start_cells $name]} {
            dict lappend result [expr {$fill ? "fill_added" : "added"}] $name
            dict set changed $name 1
            continue
        }
        set before [dict get $start_cells $name]
        if {[lindex $before 0] ne [lindex $entry 0]} {
            dict lappend result resized $name
            dict set changed $name 1
        }
        if {[lrange $before 1 end] ne [lrange $entry 1 end]} {
            dict lappend result moved $name
            dict set changed $name 1
        }
    }
    dict for {name entry} $start_cells {
        if {![dict exists $now_cells $name]} {
            dict lappend result [expr {[is_fill [lindex $entry 0]] ? "fill_removed" : "removed"}] $name
        }
    }

    set start_nets [dict get $start nets]
    dict for {name pins} [dict get $now nets] {
        set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
        foreach pin $pins {
            if {$touched} {
                break
            }
            set touched [dict exists $changed [string range $pin 0 [string last / $pin]-1]]
        }
        if {$touched} {
            dict lappend result nets $name
        }
    }
    return $result
}

# SRAMs, ports and the die must stay where they were.
proc check_frame {start now} {
    if {[dict get $start blocks] ne [dict get $now blocks]} {
        error "eco: SRAMs moved or changed"
    }
    if {[dict get $start ports] ne [dict get $now ports]} {
        error "eco: port shapes changed"
    }
    if {[dict get $start die] ne [dict get $now die]} {
        error "eco: die area changed"
    }
}
