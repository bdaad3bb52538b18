# ------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching
# ------------------------------------------------------------------

# The layout tool has no scan commands, so the flops are swapped and stitched through the database.

# Scan twin of a flop master, or an empty string
proc scan_twin {master} {
    if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> kind]} {
        return ""
    }
    set twin [[ord::get_db] findMaster sg13g2_s$kind]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    return $twin
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# Run before the power grid, since the swap fails once the grid is built on this kit.
proc scan_swap {} {
    set block   [ord::get_db_block]
    set enable  [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# True for a flop whose data comes from another clock or a constant, that is a synchronizer's first stage
proc scan_first_stage {inst clock domains} {
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    foreach source [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -only_cells -flat] {
        set name [get_full_name $source]
        if {[dict exists $domains $name] && [dict get $domains $name] ne $clock} {
            return 1
        }
    }
    return 0
}

# Removes a tie or buffer that drives nothing, then the ties and buffers before it that drive nothing either
proc scan_drop_unloaded {inst} {
    if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                scan_drop_unloaded [$iterm getInst]
            }
        }
    }
}

# Chains in location order: chains 0 to 6 on clk, chain 7 on host_clk
proc scan_stitch {} {
    set block   [ord::get_db_block]
    set buffer  [[ord::get_db] findMaster sg13g2_buf_2]
    set plan    {clk {0 1 2 3 4 5 6} host_clk {7}}
    set domains {}
    foreach clock [dict keys $plan] {
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            dict set domains [get_full_name $cell] $clock
        }
    }

    dict for {clock chains} $plan {
        set flops {}
        foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {[$inst findITerm SCD] eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }

        # Vertical strips of equal count. Each chain runs north along the west half of its strip and back south
        # along the east half, so that both ends lie near the test ports on the south edge.
        set flops  [lsort -integer -index 0 $flops]
        set count  [llength $chains]
        set total  [llength $flops]
        for {set k 0} {$k < $count} {incr k} {
            set first [expr {$k * $total / $count}]
            set last  [expr {($k + 1) * $total / $count - 1}]
            set strip [lrange $flops $first $last]
            set half  [expr {[llength $strip] / 2}]
            set north [lsort -integer -index 1 [lrange $strip 0 $half-1]]
            set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
            set order [lmap entry [concat $north $south] {lindex $entry 2}]

            # A chain never ends on a synchronizer's first stage, whose output may feed nothing but the second.
            set end [expr {[llength $order] - 1}]
            while {$end > 0 && [scan_first_stage [lindex $order $end] $clock $domains]} {
                incr end -1
            }
            set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]

            set chain [lindex $chains $k]
            set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
            foreach inst $order {
                [$inst findITerm SCD] connect $source
                set source [[$inst findITerm Q] getNet]
            }

            # The RTL ties scan_out low until the chains are stitched: the tie and its buffers give way to a
            # buffer from the last flop.
            set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    $iterm disconnect
                    scan_drop_unloaded $driver
                }
            }
            set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
            [$drive findITerm A] connect $source
            [$drive findITerm X] connect $output
            lassign [[lindex $order end] getLocation] x y
            $drive setLocation $x $y
            $drive setPlacementStatus PLACED
            puts "scan: chain $chain on $clock, [llength $order] flops"
        }
    }
}
