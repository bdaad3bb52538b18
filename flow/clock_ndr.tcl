# ------------------------------------------------------------------
# clock_ndr.tcl  Double spacing on the clock nets
# ------------------------------------------------------------------

# Sourced by route.tcl ahead of its global route. PNA_CLOCK_NDR=0 leaves every clock net on the default rule, for
# the comparison of both layouts in the integration notes.
if {[info exists ::env(PNA_CLOCK_NDR)] && $::env(PNA_CLOCK_NDR) eq "0"} {
    puts "clock_ndr: off, PNA_CLOCK_NDR is 0"
    return
}

set ndr_block [ord::get_db_block]
set ndr_tech  [[ord::get_db] getTech]

# Highest share of a gcell's adjusted capacity that a net with the rule may cross: a net above the leaves keeps it
# unless its route overflows a gcell, and a leaf net where 10% of each gcell stays free
set ndr_share_limit 1.0
set ndr_leaf_share_limit 0.9

# ------------------------------------------------------------------
# Clock nets above the leaves
# ------------------------------------------------------------------

# Register and SRAM clock pins of both clocks. A clock gate's latch is no sink here.
set ndr_sinks {}
foreach pin [all_registers -clock_pins] {
    if {![string match sg13g2_*lgcp* [get_property [$pin instance] ref_name]]} {
        dict set ndr_sinks [sta::sta_to_db_pin $pin] 1
    }
}

# Walk from each clock port through buffers, inverters and clock gates. A net with a sink among its loads is a
# leaf, and every other net of the walk that has a load lies above the leaves.
set ndr_upper {}
set ndr_leaves 0
set ndr_leaf_nets {}
set ndr_queue [list [[$ndr_block findBTerm clk] getNet] [[$ndr_block findBTerm host_clk] getNet]]
while {[llength $ndr_queue]} {
    set net       [lindex $ndr_queue 0]
    set ndr_queue [lrange $ndr_queue 1 end]
    set sinks 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[dict exists $ndr_sinks $iterm]} {
            incr sinks
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf_|inv_|\w*lgcp)} $master]} {
            continue
        }
        if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend ndr_queue [$output getNet]
            }
        }
    }
    if {$sinks} {
        incr ndr_leaves
        dict set ndr_leaf_nets $net 1
    } elseif {$loads} {
        lappend ndr_upper $net
    }
}

# The nets that drive the leaf buffers lie above the leaves too and take the rule. The trim stage then keeps the
# leaf buffers below them.
set ndr_branch 0
foreach net $ndr_upper {
    set feeds_leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [dict exists $ndr_leaf_nets [$output getNet]]} {
                set feeds_leaf 1
            }
        }
    }
    incr ndr_branch $feeds_leaf
}
if {![llength $ndr_upper]} {
    error "clock_ndr: no clock net above the leaves"
}

# ------------------------------------------------------------------
# Rule
# ------------------------------------------------------------------

# Twice each clock layer's minimum spacing at its default width. Metal1 keeps its own rule for pin access.
# The leaf nets take the rule too, but keep it only where their gcells keep some room for the signals beside them.
create_ndr -name clock_double_spacing -spacing {Metal2:Metal5 *2}
foreach net [concat $ndr_upper [dict keys $ndr_leaf_nets]] {
    assign_ndr -ndr clock_double_spacing -net [$net getName]
}
puts "clock_ndr: [llength $ndr_upper] clock nets above the leaves, $ndr_branch of them driving leaf buffers, and\
    $ndr_leaves leaf nets take the rule"

# ------------------------------------------------------------------
# Room along each route
# ------------------------------------------------------------------

# The rule stays on a net only where no gcell that its route covers is used beyond the share limit on that layer.
# Capacity is the adjusted one, which already holds back 65% of Metal2's tracks and half of Metal3's for pin access.
set ndr_grid   [$ndr_block getGCellGrid]
set ndr_grid_x [$ndr_grid getGridX]
set ndr_grid_y [$ndr_grid getGridY]

# Boxes on layers that a net's route covers: its guides, or for a net that stays within one gcell and has none,
# its pins on each clock layer
proc ndr_route_boxes {net} {
    global ndr_tech
    set boxes {}
    foreach guide [$net getGuides] {
        lappend boxes [list [$guide getBox] [$guide getLayer]]
    }
    if {![llength $boxes]} {
        foreach iterm [$net getITerms] {
            foreach name {Metal2 Metal3 Metal4 Metal5} {
                lappend boxes [list [$iterm getBBox] [$ndr_tech findLayer $name]]
            }
        }
    }
    return $boxes
}

proc ndr_worst_share {net} {
    global ndr_grid ndr_grid_x ndr_grid_y
    set worst 0.0
    foreach entry [ndr_route_boxes $net] {
        lassign $entry box layer
        set x0 [lsearch -sorted -integer -bisect $ndr_grid_x [$box xMin]]
        set x1 [lsearch -sorted -integer -bisect $ndr_grid_x [expr {[$box xMax] - 1}]]
        set y0 [lsearch -sorted -integer -bisect $ndr_grid_y [$box yMin]]
        set y1 [lsearch -sorted -integer -bisect $ndr_grid_y [expr {[$box yMax] - 1}]]
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y $y0} {$y <= $y1} {incr y} {
                set capacity [$ndr_grid getCapacity $layer $x $y]
                set usage    [$ndr_grid getUsage $layer $x $y]
                if {$capacity <= 0} {
                    set share [expr {$usage > 0 ? 1e9 : 0.0}]
                } else {
                    set share [expr {double($usage) / $capacity}]
                }
                set worst [expr {max($worst, $share)}]
            }
        }
    }
    return $worst
}

# Taking the rule off a net frees room for the others, and may move them, so the trial route is repeated until
# every net that keeps the rule has room, for at most five routes.
set ndr_ruled [concat $ndr_upper [dict keys $ndr_leaf_nets]]
for {set round 0} {$round < 5} {incr round} {
    global_route -congestion_iterations 100 -congestion_report_file $reports/clock_ndr_congestion.rpt
    set kept {}
    set worst 0.0
    foreach net $ndr_ruled {
        set share [ndr_worst_share $net]
        set leaf  [dict exists $ndr_leaf_nets $net]
        if {$share > ($leaf ? $ndr_leaf_share_limit : $ndr_share_limit)} {
            $net setNonDefaultRule NULL
            if {!$leaf} {
                puts [format "clock_ndr: %s crosses a gcell at %.0f%% of capacity, rule taken off" [$net getName] \
                    [expr {100 * $share}]]
            }
        } else {
            lappend kept $net
            set worst [expr {max($worst, $share)}]
        }
    }
    set dropped [expr {[llength $ndr_ruled] - [llength $kept]}]
    set leaves 0
    foreach net $kept {
        incr leaves [dict exists $ndr_leaf_nets $net]
    }
    puts [format "clock_ndr: round %d, rule kept on %d nets above the leaves and %d leaf nets (gcells up to %.0f%%),\
        taken off %d" $round [expr {[llength $kept] - $leaves}] $leaves [expr {100 * $worst}] $dropped]
    set ndr_ruled $kept
    if {!$dropped} {
        break
    }
}
if {$dropped} {
    puts "clock_ndr: not settled, the last route took the rule off $dropped nets"
}
