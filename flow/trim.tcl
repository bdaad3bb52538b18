# ------------------------------------------------------------------
# trim.tcl  Register spread of clk, trimmed on the routed and extracted layout
# ------------------------------------------------------------------

# The clock stage balances the trees on global routes, whose delays differ from extraction from leaf to leaf, and
# its leaf buffers move a leaf by about 0.1 ns. The routed spread of clk's registers therefore came out between
# 0.141 and 0.156 ns against the clock report's bound of 0.15 ns, with nearly all registers within 0.12 ns and a
# few dozen leaves at either end. This stage reads the routed database, extracts it and times every leaf at the
# slow corner. It then takes the window of 0.12 ns that leaves the fewest registers outside once moved, and moves
# each leaf outside it: an early leaf gets a buf_2 ahead of its registers, and a late leaf loses the clock stage's
# leaf buffer or gets a larger driver of the same function, whichever lands it nearest the window's middle. No
# clock cell is sized down. A move is made only where the slack of the leaf's registers at the slow and fast
# corners covers its shift there with a margin. The new and resized cells are legalized with every other cell
# locked, the nets whose pins changed are routed again, and the round repeats on a new extraction until the
# spread is within 0.125 ns, for at most three rounds of moves. The round of least spread is kept.

set ::env(PNA_DB) $::env(PNA_BUILD)/route.odb
source flow/setup.tcl
source flow/report.tcl

set_dont_use {sg13g2_buf_1 sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sighold}
set ::env(PNA_TEST_CONTROLS) free
set ::clock_tree_built 1
read_sdc constraints/pna_func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set window 0.12
set target 0.125
set fillers {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Slack that a move must leave on the registers it shifts, in ns
set hold_keep  0.03
set setup_keep 0.05

define_process_corner -ext_model_index 0 X
proc extract {name} {
    extract_parasitics -ext_model_file $::env(PNA_RCX_RULES)
    write_spef $::env(PNA_BUILD)/$name.spef
    read_spef  $::env(PNA_BUILD)/$name.spef
}

# Middle of the early and late arrival of the rising clock edge at a pin, in ns
proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "trim: no rising arrival at $pin in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc arrivals {pin} {
    list [rise_arrival $pin slow] [rise_arrival $pin fast]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "trim: net [$net getName] has no driver"
}

# Leaf nets of clk's registers: each net that drives a register clock pin, with those pins' instances
proc leaf_nets {} {
    set leaves {}
    foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set ref [get_property [$pin instance] ref_name]
        if {[string match RM_IHPSG13_* $ref] || [string match sg13g2_*lgcp* $ref]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    return $leaves
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst slack of the paths to an input pin or through an output pin at one corner, or 1e9 without a path
proc pin_slack {pin side scene} {
    set through [expr {[[sta::sta_to_db_pin [get_pins $pin]] isOutputSignal] ? "-through" : "-to"}]
    with_output_to_variable text [list report_checks $through [get_pins $pin] -path_delay $side -scenes $scene \
        -format end -digits 4]
    set worst 1e9
    foreach line [split $text \n] {
        if {[regexp {^\S+(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> \
                required actual slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Worst slack of a leaf's registers at their data inputs (in) and through their outputs (out), for one side and
# corner
proc leaf_slack {iterms where side scene} {
    set worst 1e9
    foreach iterm $iterms {
        foreach other [[$iterm getInst] getITerms] {
            if {[[$other getMTerm] getSigType] in {POWER GROUND} || $other eq $iterm || [$other getNet] eq "NULL"} {
                continue
            }
            if {[$other isOutputSignal] != ($where eq "out")} {
                continue
            }
            set worst [expr {min($worst, [pin_slack [pin_name $other] $side $scene])}]
        }
    }
    return $worst
}

# Registers' slack must cover a move at both corners: a later clock takes hold at their inputs and setup through
# their outputs, an earlier one the reverse.
proc safe_options {entry} {
    global hold_keep setup_keep
    set iterms [dict get $entry iterms]
    set kept {}
    set slack {}
    foreach option [dict get $entry options] {
        lassign $option kind cell slow fast
        set shift_slow [expr {abs($slow - [dict get $entry slow])}]
        set shift_fast [expr {abs($fast - [dict get $entry fast])}]
        if {$kind eq "delay"} {
            set checks [list in min slow $shift_slow $hold_keep in min fast $shift_fast $hold_keep \
                out max slow $shift_slow $setup_keep]
        } else {
            set checks [list in max slow $shift_slow $setup_keep out min slow $shift_slow $hold_keep \
                out min fast $shift_fast $hold_keep]
        }
        set ok 1
        foreach {where side scene shift keep} $checks {
            if {![dict exists $slack $where$side$scene]} {
                dict set slack $where$side$scene [leaf_slack $iterms $where $side $scene]
            }
            if {[dict get $slack $where$side$scene] < $shift + $keep} {
                set ok 0
            }
        }
        if {$ok} {
            lappend kept $option
        } else {
            puts [format "trim: %s %s of %s by %.3f ns left out, its registers' slack is short" $kind $cell \
                [[dict get $entry driver] getName] $shift_slow]
        }
    }
    return $kept
}

# A larger driver for a late leaf, of the same function, and its arrivals, timed on the present wires
proc upsize_options {entry} {
    set driver [dict get $entry driver]
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
        return {}
    }
    set pin [pin_name [lindex [dict get $entry iterms] 0]]
    set kept [$driver isDoNotTouch]
    unset_dont_touch [get_cells [$driver getName]]
    set options {}
    foreach larger {2 4 8 16} {
        if {$larger <= $size} {
            continue
        }
        replace_cell [$driver getName] sg13g2_${kind}_$larger
        lappend options [list size sg13g2_${kind}_$larger {*}[arrivals $pin]]
    }
    replace_cell [$driver getName] $master
    if {$kept} {
        set_dont_touch [get_cells [$driver getName]]
    }
    return $options
}

# Arrival of every leaf and the moves that could shift it: a new buf_2 for an early leaf; for a late one, the
# removal of its leaf buffer or a larger driver. An option is {kind cell slow fast}, with the arrivals it gives.
proc measure {} {
    global block window
    set data {}
    set delays {}
    dict for {name iterms} [leaf_nets] {
        set driver [[net_driver [$block findNet $name]] getInst]
        lassign [arrivals [pin_name [lindex $iterms 0]]] slow fast
        set entry [dict create slow $slow fast $fast count [llength $iterms] iterms $iterms driver $driver options {}]
        if {[regexp {^clk_(leaf|trim)_} [$driver getName]]} {
            lassign [arrivals "[$driver getName]/A"] before_slow before_fast
            dict lappend delays [llength $iterms] [list [expr {$slow - $before_slow}] [expr {$fast - $before_fast}]]
            # A leaf buffer stays where the net above it keeps the clock rule: its registers would load that net
            # and move every other leaf on it, by more than the net's arrival shows.
            if {[[[$driver findITerm A] getNet] getNonDefaultRule] eq "NULL"} {
                dict set entry options [list [list remove "" $before_slow $before_fast]]
            }
        }
        dict set data $name $entry
    }
    lassign [spread $data] low high

    # The delay a new buf_2 adds to a leaf of n registers is the median of the leaf buffers that drive as many.
    set median {}
    dict for {count list} $delays {
        set middle [expr {[llength $list] / 2}]
        dict set median $count [list [lindex [lsort -real [lmap d $list {lindex $d 0}]] $middle] \
            [lindex [lsort -real [lmap d $list {lindex $d 1}]] $middle]]
    }
    dict for {name entry} $data {
        set slow [dict get $entry slow]
        if {$slow < $high - $window} {
            set count [dict get $entry count]
            set near [lindex [lsort -integer -index 1 [lmap c [dict keys $median] {list $c [expr {abs($c - $count)}]}]] 0 0]
            lassign [dict get $median $near] add_slow add_fast
            dict set entry options [list [list delay sg13g2_buf_2 [expr {$slow + $add_slow}] \
                [expr {[dict get $entry fast] + $add_fast}]]]
            dict set data $name options [safe_options $entry]
        } elseif {$slow > $low + $window} {
            dict set entry options [concat [dict get $entry options] [upsize_options $entry]]
            dict set data $name options [safe_options $entry]
        } else {
            dict set data $name options {}
        }
    }
    return $data
}

proc spread {data} {
    set times [lmap {name entry} $data {dict get $entry slow}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# The window that leaves the fewest registers outside it once every possible move is made, then needs the fewest
# moves. Each leaf outside takes the move that lands it nearest the window's middle. Returns the window's low
# edge, the moves and the registers left outside.
proc plan {data} {
    global window
    lassign [spread $data] low high
    set best {}
    for {set lo $low} {$lo <= $high - $window + 0.0005} {set lo [expr {$lo + 0.001}]} {
        set hi  [expr {$lo + $window}]
        set mid [expr {$lo + $window / 2.0}]
        set moves {}
        set outside 0
        dict for {name entry} $data {
            set time [dict get $entry slow]
            if {$time >= $lo && $time <= $hi} {
                continue
            }
            set choice {}
            foreach option [dict get $entry options] {
                lassign $option kind cell new
                if {$new >= $lo && $new <= $hi &&
                    ($choice eq "" || abs($new - $mid) < abs([lindex $choice 3] - $mid))} {
                    set choice [list $kind $name $cell $new]
                }
            }
            if {$choice eq ""} {
                incr outside [dict get $entry count]
            } else {
                lappend moves $choice
            }
        }
        set score [list $outside [llength $moves]]
        if {$best eq "" || [lindex $score 0] < [lindex $best 2 0] ||
            ([lindex $score 0] == [lindex $best 2 0] && [lindex $score 1] < [lindex $best 2 1])} {
            set best [list $lo $moves $score]
        }
    }
    return $best
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set total_delayed 0
set total_removed 0
set total_sized 0
# Every round's layout is kept, and the stage ends on the round with the least spread.
set best_round  0
set best_spread 1e9
for {set round 0} {1} {incr round} {
    extract trim_$round
    set data [measure]
    lassign [spread $data] low high
    puts [format "trim: round %d, %d leaves, %.3f to %.3f ns, spread %.3f ns" $round [dict size $data] $low $high \
        [expr {$high - $low}]]
    write_db  $::env(PNA_BUILD)/trim_$round.odb
    write_def $::env(PNA_BUILD)/trim_$round.def
    if {$high - $low < $best_spread} {
        set best_round  $round
        set best_spread [expr {$high - $low}]
    }
    if {$high - $low <= $target || $round == 3} {
        break
    }
    lassign [plan $data] lo moves score
    puts [format "trim: window %.3f to %.3f ns, %d moves planned, %d registers outside" $lo [expr {$lo + $window}] \
        [llength $moves] [lindex $score 0]]

    set made $moves
    if {![llength $made]} {
        break
    }

    # Only the new buffers may move: every placed cell is locked while they are legalized.
    remove_fillers
    global_route -start_incremental
    set touched {}
    set new_cells {}
    foreach move $made {
        lassign $move kind name cell new
        set entry [dict get $data $name]
        set net [$block findNet $name]
        if {$kind eq "delay"} {
            regsub -all {[^A-Za-z0-9]+} $name _ tag
            lassign [[dict get $entry driver] getLocation] x y
            set pins [get_pins [lmap iterm [dict get $entry iterms] {pin_name $iterm}]]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_trim_$tag \
                -net_name clk_trim_net_$tag]
            set inst [$block findInst [get_full_name $buffer]]
            lappend new_cells $inst
            lappend touched $name [[[$inst findITerm X] getNet] getName]
            incr total_delayed
        } elseif {$kind eq "size"} {
            set driver [dict get $entry driver]
            unset_dont_touch [get_cells [$driver getName]]
            replace_cell [$driver getName] $cell
            set_dont_touch [get_cells [$driver getName]]
            lappend new_cells $driver
            lappend touched $name [[[$driver findITerm A] getNet] getName]
            incr total_sized
        } else {
            set driver [dict get $entry driver]
            set up [[$driver findITerm A] getNet]
            unset_dont_touch [get_cells [$driver getName]]
            foreach iterm [dict get $entry iterms] {
                $iterm disconnect
                $iterm connect $up
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            lappend touched [$up getName]
            incr total_removed
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [lsort -unique $touched] {
        destroy_wire [$block findNet $name]
    }
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
    puts [format "trim: round %d made %d moves" $round [llength $made]]
}
puts "trim: $total_delayed leaves delayed, $total_removed leaf buffers removed, $total_sized leaf drivers sized up"

check_placement -verbose
check_antennas -report_file $::env(PNA_BUILD)/reports/trim_antenna.rpt
report_stage trim

if {$best_round == $round} {
    write_db  $::env(PNA_BUILD)/trim.odb
    write_def $::env(PNA_BUILD)/trim.def
} else {
    puts [format "trim: round %d kept, spread %.3f ns; the figures above are those of round %d" $best_round \
        $best_spread $round]
    file copy -force $::env(PNA_BUILD)/trim_$best_round.odb $::env(PNA_BUILD)/trim.odb
    file copy -force $::env(PNA_BUILD)/trim_$best_round.def $::env(PNA_BUILD)/trim.def
}
