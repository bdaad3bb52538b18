# ------------------------------------------------------------------
# spares.tcl  Spare-cell clusters and metal revision ties
# ------------------------------------------------------------------

# Cluster contents in two rows, flop row first
set spare_rows {
    {{flop sg13g2_sdfbbp_1} {buf sg13g2_buf_4} {tiehi sg13g2_tiehi} {tielo sg13g2_tielo}}
    {{inv_0 sg13g2_inv_2} {inv_1 sg13g2_inv_2} {nand2_0 sg13g2_nand2_2} {nand2_1 sg13g2_nand2_2}
     {nor2_0 sg13g2_nor2_2} {nor2_1 sg13g2_nor2_2} {mux2 sg13g2_mux2_2} {a21oi sg13g2_a21oi_2}
     {o21ai sg13g2_o21ai_1} {xor2 sg13g2_xor2_1}}
}

# Every standard cell must have a cluster within this distance, in um. The grid pitch keeps the farthest point
# of a grid square 15% inside it, so that a cluster moved off an SRAM or a blockage still covers its square.
set spare_reach 150.0
set spare_pitch [expr {$spare_reach * sqrt(2.0) * 0.85}]

# At least 70 clusters, about 1.7% of the routed cell area, however small the core: the grid then gets more
# columns or rows than the reach needs, in the direction of the wider pitch.
set spare_count 70

# ------------------------------------------------------------------
# Legal spots
# ------------------------------------------------------------------

# Row segments by their bottom edge, in database units: {x_min x_max orientation}
proc spare_row_segments {} {
    set segments {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $segments
}

# Boxes that a cluster must not cover: macros with their halos, placement blockages, fixed cells, other clusters
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Nearest spot to a point, in database units, where a box of the given width fits on a stack of row segments:
# {x y orientation ...}, one orientation a row
proc spare_spot {x y width rows segments keepouts site height} {
    set best ""
    set best_distance 1e18
    set centre [expr {$rows * $height / 2}]
    set bottoms [lsort -integer -command [list spare_by_distance [expr {$y - $centre}]] [dict keys $segments]]
    foreach bottom $bottoms {
        set dy [expr {$bottom + $centre - $y}]
        if {abs($dy) >= $best_distance} {
            break
        }

        # Stretches that every row of the stack covers
        set stretches [lmap segment [dict get $segments $bottom] {list [lindex $segment 0] [lindex $segment 1] \
            [list [lindex $segment 2]]}]
        for {set k 1} {$k < $rows} {incr k} {
            set level [expr {$bottom + $k * $height}]
            set joined {}
            if {[dict exists $segments $level]} {
                foreach stretch $stretches {
                    foreach segment [dict get $segments $level] {
                        set x0 [expr {max([lindex $stretch 0], [lindex $segment 0])}]
                        set x1 [expr {min([lindex $stretch 1], [lindex $segment 1])}]
                        if {$x1 > $x0} {
                            lappend joined [list $x0 $x1 [concat [lindex $stretch 2] [list [lindex $segment 2]]]]
                        }
                    }
                }
            }
            set stretches $joined
        }

        foreach stretch $stretches {
            lassign $stretch x0 x1 orients
            if {$x1 - $x0 < $width} {
                continue
            }
            set start [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
            set start [expr {$x0 + (($start - $x0) / $site) * $site}]
            for {set step 0} {1} {incr step} {
                set dx [expr {max(0, $step * $site - abs($start + $width / 2 - $x))}]
                if {hypot($dx, $dy) >= $best_distance} {
                    break
                }
                set inside 0
                foreach sign {1 -1} {
                    set left [expr {$start + $sign * $step * $site}]
                    if {$left < $x0 || $left + $width > $x1} {
                        continue
                    }
                    set inside 1
                    set distance [expr {hypot($left + $width / 2 - $x, $dy)}]
                    if {$distance >= $best_distance} {
                        continue
                    }
                    if {[spare_overlaps [list $left $bottom [expr {$left + $width}] [expr {$bottom + $rows * $height}]] \
                            $keepouts]} {
                        continue
                    }
                    set best [concat [list $left $bottom] $orients]
                    set best_distance $distance
                }
                if {!$inside} {
                    break
                }
            }
        }
    }
    return $best
}

proc spare_by_distance {y a b} {
    expr {abs($a - $y) < abs($b - $y) ? -1 : abs($a - $y) > abs($b - $y) ? 1 : 0}
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

# Register clock domains by place, for the spare flops
proc spare_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach clock {clk host_clk} {
        foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            lappend found [list $x $y $clock]
        }
    }
    return $found
}

proc spare_nearest_clock {x y registers} {
    set best_distance 1e18
    set best clk
    foreach register $registers {
        lassign $register rx ry clock
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $clock
        }
    }
    return $best
}

# Builds one cluster at a spot and wires it: logic inputs on the cluster's tielo, outputs open, the flop a working
# scan flop on an ungated clock of its domain
proc spare_cluster {index spot clock} {
    global spare_rows
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign $spot left bottom orient_low orient_high
    set height [[lindex [$block getRows] 0] getBBox]
    set height [expr {[$height yMax] - [$height yMin]}]

    set cells {}
    foreach row $spare_rows y [list $bottom [expr {$bottom + $height}]] orient [list $orient_low $orient_high] {
        set x $left
        foreach entry $row {
            lassign $entry kind master_name
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set cells $kind $inst
            set x [expr {$x + [$master getWidth]}]
        }
    }

    set low  [odb::dbNet_create $block "spare_${index}_low"]
    set high [odb::dbNet_create $block "spare_${index}_high"]
    [[dict get $cells tielo] findITerm L_LO] connect $low
    [[dict get $cells tiehi] findITerm L_HI] connect $high
    dict for {kind inst} $cells {
        if {$kind in {tielo tiehi flop}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
    }

    # The flop's scan data comes with the chains.
    set flop [dict get $cells flop]
    [$flop findITerm D]       connect $low
    [$flop findITerm CLK]     connect [[$block findBTerm $clock] getNet]
    [$flop findITerm SCE]     connect [[$block findBTerm scan_en] getNet]
    [$flop findITerm SET_B]   connect $high
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm Q]       connect [odb::dbNet_create $block "spare_${index}_q"]

    # Every cell keeps its place. Gates and ties also keep their connections through every repair, but the flop
    # is left free of a do-not-touch, because the tree builder stops on a flop that it may not touch.
    dict for {kind inst} $cells {
        $inst setPlacementStatus FIRM
        if {$kind ne "flop"} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    set_dont_touch [get_nets [$low getName]]
    set_dont_touch [get_nets [$high getName]]
    return $cells
}

# Lays the clusters on a grid over the rows, nearest each grid point that has room
proc spare_clusters {} {
    global spare_rows spare_pitch spare_reach spare_count
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set db    [ord::get_db]
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]
    set box   [[lindex [$block getRows] 0] getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]

    set width 0
    foreach row $spare_rows {
        set row_width 0
        foreach entry $row {
            incr row_width [[$db findMaster [lindex $entry 1]] getWidth]
        }
        set width [expr {max($width, $row_width)}]
    }
    set width [expr {int(ceil($width / double($site))) * $site}]

    set segments [spare_row_segments]
    set x_min 1e18
    set x_max -1e18
    set y_min 1e18
    set y_max -1e18
    dict for {bottom list} $segments {
        foreach segment $list {
            set x_min [expr {min($x_min, [lindex $segment 0])}]
            set x_max [expr {max($x_max, [lindex $segment 1])}]
        }
        set y_min [expr {min($y_min, $bottom)}]
        set y_max [expr {max($y_max, $bottom + $height)}]
    }
    set columns [expr {int(ceil(($x_max - $x_min) / ($spare_pitch * $dbu)))}]
    set rows    [expr {int(ceil(($y_max - $y_min) / ($spare_pitch * $dbu)))}]
    while {$columns * $rows < $spare_count} {
        if {($x_max - $x_min) / double($columns) >= ($y_max - $y_min) / double($rows)} {
            incr columns
        } else {
            incr rows
        }
    }
    puts [format "spares: %d x %d grid over the rows, pitch %.1f x %.1f um" $columns $rows \
        [expr {($x_max - $x_min) / double($columns) / $dbu}] [expr {($y_max - $y_min) / double($rows) / $dbu}]]

    set registers [spare_registers]
    set keepouts  [spare_keepouts]
    set index 0
    set domains {}
    set centres {}
    set clocks {}
    set spots {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {int($x_min + ($column + 0.5) * ($x_max - $x_min) / $columns)}]
            set y [expr {int($y_min + ($row + 0.5) * ($y_max - $y_min) / $rows)}]
            set spot [spare_spot $x $y $width 2 $segments $keepouts $site $height]
            if {$spot eq ""} {
                error "spares: no room for a cluster near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
            }
            lassign $spot left bottom
            set centre_x [expr {$left + $width / 2}]
            set centre_y [expr {$bottom + $height}]
            set clock [spare_nearest_clock $centre_x $centre_y $registers]
            lappend centres [list $index $centre_x $centre_y]
            dict set clocks $index $clock
            dict set spots $index $spot
            lappend keepouts [list $left $bottom [expr {$left + $width}] [expr {$bottom + 2 * $height}]]
            puts [format "spares: cluster %d at %.2f %.2f um, %.1f um from its grid point" $index \
                [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
                [expr {hypot($centre_x - $x, $centre_y - $y) / $dbu}]]
            incr index
        }
    }

    # A flop takes the clock of its nearest register, and the cluster nearest the host_clk registers' centre takes
    # host_clk in any case, so that the readout's host side always has a spare flop of its own.
    set host [lsearch -all -inline -index 2 $registers host_clk]
    set host_x [expr {[tcl::mathop::+ {*}[lmap register $host {lindex $register 0}]] / double([llength $host])}]
    set host_y [expr {[tcl::mathop::+ {*}[lmap register $host {lindex $register 1}]] / double([llength $host])}]
    set nearest [lindex [lsort -real -index 1 [lmap centre $centres {list [lindex $centre 0] \
        [expr {hypot([lindex $centre 1] - $host_x, [lindex $centre 2] - $host_y)}]}]] 0 0]
    dict set clocks $nearest host_clk
    dict for {index clock} $clocks {
        spare_cluster $index [dict get $spots $index] $clock
        dict incr domains $clock
        puts "spares: cluster $index on $clock"
    }
    puts "spares: [dict size $clocks] clusters, [join [lmap {clock count} $domains {string cat "$count on $clock"}] {, }]"
}

# ------------------------------------------------------------------
# Metal revision ties
# ------------------------------------------------------------------

# Each bit's tiehi and tielo stand side by side beside the cell that reads the bit, so that a metal change can
# move the bit from one to the other with a short wire.
proc revision_pairs {} {
    set block [ord::get_db_block]
    set pairs {}
    foreach inst [$block getInsts] {
        if {[regexp {metal_rev\.u_bit(\d+)_(high|low)$} [$inst getName] -> bit side]} {
            dict set pairs $bit $side $inst
        }
    }
    if {[dict size $pairs] != 8} {
        error "spares: [dict size $pairs] metal revision bits found, 8 expected"
    }
    set keepouts [spare_keepouts]
    set segments [spare_row_segments]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set box  [[lindex [$block getRows] 0] getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    dict for {bit pair} $pairs {
        if {![dict exists $pair high] || ![dict exists $pair low]} {
            error "spares: metal revision bit $bit lacks a tie"
        }
        set high [dict get $pair high]
        set low  [dict get $pair low]
        set net ""
        foreach inst [list $high $low] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend net [$iterm getNet]
                        break
                    }
                }
            }
        }
        if {[llength $net] != 1} {
            error "spares: metal revision bit $bit drives [llength $net] nets, 1 expected"
        }
        set reader ""
        foreach iterm [[lindex $net 0] getITerms] {
            if {[$iterm isInputSignal]} {
                set reader [$iterm getInst]
            }
        }
        if {$reader eq ""} {
            error "spares: metal revision bit $bit is read by no cell"
        }
        lassign [$reader getLocation] x y
        set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
        set spot [spare_spot $x $y $width 1 $segments $keepouts $site $height]
        if {$spot eq ""} {
            error "spares: no room for metal revision bit $bit"
        }
        lassign $spot left bottom orient
        $high setOrient $orient
        $high setLocation $left $bottom
        $low setOrient $orient
        $low setLocation [expr {$left + [[$high getMaster] getWidth]}] $bottom
        foreach inst [list $high $low] {
            $inst setPlacementStatus FIRM
            set_dont_touch [get_cells [$inst getName]]
        }
        set_dont_touch [get_nets [[lindex $net 0] getName]]
        lappend keepouts [list $left $bottom [expr {$left + $width}] [expr {$bottom + 1}]]
    }
    puts "spares: 8 metal revision pairs placed beside their readers"
}
