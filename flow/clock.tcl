# ------------------------------------------------------------------
# clock.tcl  Clock trees, SRAM clock branch and timing repair
# ------------------------------------------------------------------

set ::env(PNA_DB) $::env(PNA_BUILD)/place.odb
source flow/setup.tcl

# The flow platform's layer and wire values, fitted to extraction. The technology LEF's give half the
# capacitance that routed wires show, which left weak drivers on long nets.
source $::env(PNA_LAYER_RC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_buf_1 sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sighold}

set ::env(PNA_TEST_CONTROLS) free
read_sdc constraints/pna_func.sdc

# Middle of the early and late arrival of the rising clock edge at a pin, in ns
proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "clock: no rising arrival at $pin in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Every switching port gets its own buffer, so that no port meets logic directly.
buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder balances every sink to the registers' mean arrival, and ignores latencies set on pins. The
# SRAM clock pins are therefore taken off the gated clock nets here and hung on their own early branch below.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    dict lappend sram_pins [[$pin getNet] getName] $pin
    $pin disconnect
}

# ------------------------------------------------------------------
# Clock root at the centroid of the registers
# ------------------------------------------------------------------

set sum_x 0.0
set sum_y 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
set centroid [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
puts [format "clock: %d clk registers, centroid at %.1f %.1f um" $count {*}$centroid]

# The port sits on the west edge, 900 um from the registers' centroid. The root buffer is placed there, so that
# every branch starts from the middle of the block, and the wire from the port is buffered like any long clock net.
set root [insert_buffer -buffer_cell sg13g2_buf_16 -net clk -location $centroid \
    -buffer_name clk_root -net_name clk_root_net]
set_dont_touch $root

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The kit's Liberty allows a fanout of 8, on clock nets too, so clusters hold 8 sinks at most. Clusters span 40 um
# at most: wider ones left 97 ps of skew in the free registers' tree, which routing took to 0.168 ns of register
# spread. The skew bound of 0.05 ns keeps the builder from trading balance for slack, and holds each group's own
# spread after routing to about 0.04 ns behind a gate and 0.08 ns in the free registers (0.09 and 0.125 ns at a
# bound of 0.15 ns).
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 40 -max_skew 0.05 -apply_ndr none
repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Gate groups and SRAM clock branch
# ------------------------------------------------------------------

# The SRAM clock pins hang on their gates' outputs through one branch buffer and one buffer beside each pin.
# Every register group is then delayed by its own chain of buffers, behind the root for the free registers and
# behind each gate for its own registers, until the groups agree and the SRAMs lead the registers' mean by the
# planned advance.
set ::clock_tree_built 1
set advance 0.6

# Loads of a net, without its driver
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Gates of the units on gated clocks head groups of their own, each with a delay chain. Every other gate is a
# node of the free registers' tree, which the tree builder balances against the registers beside it.
set group_gate_patterns {u_fft_gate.* u_decimator_gate.* u_power_gate.* u_decimator.g_bank* u_readout.g_entry*
                         u_fifo.g_word*}

proc group_gate {inst} {
    global group_gate_patterns
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $group_gate_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Register clock pins behind a net, through the tree's buffers and node gates. The search stops at group gates.
proc register_pins {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [net_loads $net] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*lgcp* $master] && [group_gate $inst]} {
                continue
            }
            if {[regexp {^sg13g2_(buf_|inv_|\w*lgcp)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins {rise_arrival $pin slow}]] / [llength $pins]}
}

# Clock gate that drives a clock net through buffers and inverters, or an empty string, and the net at the top
proc clock_source {net} {
    set gate ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list $gate [$net getName]]
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master] && $gate eq ""} {
            set gate $driver
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [list $gate [$net getName]]
        }
    }
}

set root_net [[[$block findInst [get_full_name $root]] findITerm X] getNet]
set branch_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set local_buffer  [[ord::get_db] findMaster sg13g2_buf_4]
set branch_cells {}
set sram_groups {}
set gate_pins {}
set gate_size {}
set chains {}

# Every group gate of clk is a group of its own. A gate behind another gate would put two gates in series on
# part of a group, so it stops the flow.
set gates {}
set node_gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] behind top
    if {$top ne "clk"} {
        continue
    }
    if {$behind ne ""} {
        error "clock: gate [$inst getName] is nested behind [$behind getName]"
    }
    if {[group_gate $inst]} {
        lappend gates $inst
    } else {
        incr node_gates
    }
}
puts "clock: [llength $gates] group gates and $node_gates node gates on clk"

foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ group

    # The gate moves to the root, so that its group sees no more of the tree than the root and the gate.
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $root_net} {
        $clock_pin disconnect
        $clock_pin connect $root_net
    }
    lappend gate_pins $clock_pin
    dict set gate_size $clock_pin [llength [register_pins $gated_net]]
    lassign [$gate getLocation] bx by
    set loads [lmap iterm [net_loads $gated_net] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    if {![llength $loads]} {
        error "clock: gate [$gate getName] drives nothing"
    }

    set pins {}
    if {[dict exists $sram_pins [$gated_net getName]]} {
        set pins [dict get $sram_pins [$gated_net getName]]
    }
    if {[llength $pins]} {
        set head  [odb::dbInst_create $block $branch_buffer "sram_clock_branch_$group"]
        set trunk [odb::dbNet_create $block "sram_clock_trunk_$group"]
        $head setLocation $bx $by
        $head setPlacementStatus PLACED
        [$head findITerm X] connect $trunk
        lappend branch_cells $head
        foreach pin $pins {
            set box  [$pin getBBox]
            set px   [expr {([$box xMin] + [$box xMax]) / 2}]
            set py   [expr {([$box yMin] + [$box yMax]) / 2}]
            set sram [$pin getInst]
            set name [$sram getName]
            regsub -all {[^A-Za-z0-9]} $name _ name
            set leaf     [odb::dbInst_create $block $local_buffer "sram_clock_$name"]
            set leaf_net [odb::dbNet_create $block "sram_clock_net_$name"]
            set box [$sram getBBox]
            if {$py < ([$box yMin] + [$box yMax]) / 2} {
                set ly [expr {$py - 12 * $dbu}]
            } else {
                set ly [expr {$py + 8 * $dbu}]
            }
            $leaf setLocation $px $ly
            $leaf setPlacementStatus PLACED
            [$leaf findITerm A] connect $trunk
            [$leaf findITerm X] connect $leaf_net
            $pin connect $leaf_net
            lappend branch_cells $leaf
        }
        [$head findITerm A] connect $gated_net
        dict set sram_groups $group [lmap pin $pins {string cat [[$pin getInst] getName] /A_CLK}]
    }

    # The gate's own registers go behind the first stage of their delay chain.
    set stage [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $loads] -location [list \
        [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] -buffer_name clk_delay_$group \
        -net_name clk_delay_net_$group]
    dict set chains $group [list [get_full_name $stage]]
}
if {[dict size $sram_pins] != [dict size $sram_groups]} {
    error "clock: SRAM clock pins on [dict size $sram_pins] gated nets, of which [dict size $sram_groups] have a gate"
}

# Tree buffers that clocked the group gates before the gates moved to the root drive nothing now, and still
# draw power at every edge. They go, and so does any tree buffer left without loads behind them.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set net [output_net $inst]
            if {$net eq "NULL" || ![llength [net_loads $net]]} {
                lappend idle $inst
            }
        }
    }
    if {![llength $idle]} {
        break
    }
    foreach inst $idle {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "clock: $removed tree buffers without loads removed"

# The free registers go behind the root's delay chain.
set loads {}
foreach iterm [net_loads $root_net] {
    if {$iterm ni $gate_pins} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
lassign [[$block findInst [get_full_name $root]] getLocation] rx ry

# Its first stage drives the long nets to every branch of the free registers, so it is the strongest buffer.
set stage [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $loads] -location [list \
    [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]] -buffer_name clk_delay_root -net_name clk_delay_net_root]
dict set chains root [list [get_full_name $stage]]

# The root drives its chain and the gates, and the kit allows a fanout of 8. Beyond seven gates, the largest
# gates stay on the root and the rest hang on trunk buffers of up to 8 gates each, taken west to east. Small gates
# have the shortest trees, so the trunk's delay costs them the fewest chain stages.
if {[llength $gate_pins] > 7} {
    set by_size [lsort -integer -decreasing -index 1 [lmap pin $gate_pins {list $pin [dict get $gate_size $pin]}]]
    set direct 7
    while {$direct + int(ceil(([llength $by_size] - $direct) / 8.0)) > 7} {
        incr direct -1
    }
    if {$direct < 0} {
        error "clock: [llength $gate_pins] gates need more than one level of trunk buffers"
    }
    set placed [lsort -integer -index 0 [lmap entry [lrange $by_size $direct end] {
        list [lindex [[[lindex $entry 0] getInst] getLocation] 0] [lindex $entry 0]
    }]]
    set count [expr {int(ceil([llength $placed] / 8.0))}]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * [llength $placed] / $count}]
        set last  [expr {($k + 1) * [llength $placed] / $count - 1}]
        set names {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry [lrange $placed $first $last] {
            set inst [[lindex $entry 1] getInst]
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend names "[$inst getName]/CLK"
        }
        set size [llength $names]
        set trunk [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $names] -location [list \
            [expr {$sum_x / $size / $dbu}] [expr {$sum_y / $size / $dbu}]] -buffer_name clk_gate_trunk_$k \
            -net_name clk_gate_trunk_net_$k]
        lappend branch_cells [$block findInst [get_full_name $trunk]]
        puts "clock: trunk buffer $k drives $size gates"
    }
}

# Register groups, sampled for speed. A gate's group of 65 registers spans up to 0.09 ns, so one pin in ten
# misjudged its mean by up to 0.05 ns. Every group therefore keeps at least 50 pins, or all of its own.
set groups {}
dict for {group stages} $chains {
    set net [[[$block findInst [lindex $stages 0]] findITerm X] getNet]
    set pins [register_pins $net]
    set step [expr {max(1, min(10, [llength $pins] / 50))}]
    set sample {}
    for {set k 0} {$k < [llength $pins]} {incr k $step} {
        lappend sample [lindex $pins $k]
    }
    dict set groups $group $sample
    puts "clock: [llength $pins] registers behind the $group delay chain"
}

# Placement estimates price the free registers' long tree wires about 0.1 ns slower than extraction, and the
# gated groups' short ones only 0.02 ns slower, so the groups are timed on global routes instead. These take the
# route stage's layer adjustments, so that the clock nets find the same layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Mean arrival of each group on the present estimates, their spread and the advance of the latest SRAM on the
# registers' mean, printed under a label unless it is empty
proc group_means {label} {
    global groups sram_groups spread_now advance_now
    set means {}
    dict for {group pins} $groups {
        dict set means $group [mean_arrival $pins]
    }
    set spread_now [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    set register_mean [mean_arrival [concat {*}[dict values $groups]]]
    set latest_sram 0.0
    dict for {group pins} $sram_groups {
        set latest_sram [tcl::mathfunc::max $latest_sram [mean_arrival $pins]]
    }
    set advance_now [expr {$register_mean - $latest_sram}]
    if {$label ne ""} {
        puts [format "clock: %s, registers %.3f ns (%s), latest SRAM %.3f ns, advance %.3f ns" $label $register_mean \
            [join [lmap {group time} $means {format "%s %.3f" $group $time}] ", "] $latest_sram $advance_now]
    }
    return $means
}

# A stage moves its group by 0.12 to 0.15 ns. Each group more than 0.13 ns ahead of the latest takes one stage a
# round, and two where it is more than 0.4 ns ahead, so that no group passes the latest. Once none is that far
# ahead and the advance is still short by more than 50 ps, the root's chain takes a stage when the root is within
# 60 ps of the latest, since it carries most registers and moves their mean, and the earliest group otherwise.
# The sizing below closes the rest.
for {set round 0} {$round < 30} {incr round} {
    detailed_placement
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
    set means [group_means "round $round"]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set behind {}
    dict for {group time} $means {
        if {$time < $latest - 0.13} {
            dict set behind $group [expr {$time < $latest - 0.4 ? 2 : 1}]
        }
    }
    if {![dict size $behind]} {
        if {$advance_now >= $advance - 0.05} {
            break
        }
        if {[dict get $means root] > $latest - 0.06} {
            dict set behind root 1
        } else {
            dict set behind [lindex [lsort -real -stride 2 -index 1 $means] 0] 1
        }
    }

    # A new stage goes in front of the chain, so that its first stage keeps driving the branches.
    dict for {group count} $behind {
        set cell [expr {$group eq "root" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        for {set k 0} {$k < $count} {incr k} {
            set stages [dict get $chains $group]
            set first  [lindex $stages 0]
            lassign [[$block findInst $first] getLocation] lx ly
            set stage [insert_buffer -buffer_cell $cell -load_pins [get_pins $first/A] -location [list \
                [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]] -buffer_name clk_delay_$group \
                -net_name clk_delay_net_$group]
            dict set chains $group [linsert $stages 0 [get_full_name $stage]]
        }
    }
}

# A stage moves its group by 0.12 ns or more, which is coarse against the 0.15 ns bound. Each stage of every chain
# therefore takes the size that narrows the spread of the means most while the advance holds. Every stage of the
# root's chain keeps buf_8 or more: its last stage drives the long nets, and a buf_4 ahead of it slowed the edge
# into the free registers' tree by about 0.05 ns.
set spread $spread_now
dict for {group stages} $chains {
    foreach stage $stages {
        set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        if {$group eq "root"} {
            set sizes {sg13g2_buf_8 sg13g2_buf_16}
        }
        set best [[[$block findInst $stage] getMaster] getName]
        foreach size $sizes {
            replace_cell $stage $size
            estimate_parasitics -global_routing
            group_means ""
            if {$spread_now < $spread - 0.002 && $advance_now >= $advance - 0.05} {
                set spread $spread_now
                set best   $size
            }
        }
        replace_cell $stage $best
        puts [format "clock: %s sized %s, spread %.3f ns" $stage $best $spread]
    }
}
detailed_placement
global_route -congestion_iterations 100
estimate_parasitics -global_routing
group_means trimmed

# ------------------------------------------------------------------
# Leaf trim
# ------------------------------------------------------------------

# Leaf nets of the trees, each with the register clock pins it drives
proc leaf_nets {} {
    global chains block
    set leaves {}
    dict for {group stages} $chains {
        set queue [list [[[$block findInst [lindex $stages end]] findITerm X] getNet]]
        while {[llength $queue]} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set pins {}
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf_|inv_)} $master] || \
                        ([string match sg13g2_*lgcp* $master] && ![group_gate $inst])} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                } elseif {![[$inst getMaster] isBlock] && ![string match sg13g2_*lgcp* $master]} {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
            if {[llength $pins]} {
                dict set leaves [$net getName] $pins
            }
        }
    }
    return $leaves
}

# Driver of a net, as an instance
proc net_driver {name} {
    global block
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A chain stage moves a group by 0.12 ns or more, which leaves the means up to 0.11 ns apart. The arrival that 99%
# of the registers reach sets a ceiling, and every leaf more than 0.095 ns below it puts its registers behind a
# buf_2 of their own, which adds 0.08 to 0.1 ns. Taken in further rounds, or with the buffer sized up where a leaf
# passed the ceiling, these moves lifted the ceiling each round. The latest leaf alone made too high a ceiling:
# a few leaves 30 to 50 ps behind the rest put about 800 more leaves behind a buffer, and the trim stage brings
# the last leaves in.
set leaves [leaf_nets]
set arrival {}
dict for {net pins} $leaves {
    dict set arrival $net [rise_arrival [lindex $pins 0] slow]
}
set times   [dict values $arrival]
set by_time {}
set total   0
dict for {net time} $arrival {
    set count [llength [dict get $leaves $net]]
    lappend by_time [list $time $count]
    incr total $count
}
set reached 0
foreach item [lsort -real -index 0 $by_time] {
    lassign $item ceiling count
    incr reached $count
    if {$reached >= 0.99 * $total} {
        break
    }
}
puts [format "clock: %d leaves, %.3f to %.3f ns, ceiling %.3f ns" [dict size $leaves] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] $ceiling]
set early 0
dict for {net time} $arrival {
    if {$time < $ceiling - 0.095} {
        regsub -all {[^A-Za-z0-9]+} $net _ name
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [dict get $leaves $net]] \
            -buffer_name clk_leaf_$name -net_name clk_leaf_net_$name
        incr early
    }
}
puts "clock: $early early leaves delayed"
detailed_placement
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set times [lmap {net pins} [leaf_nets] {rise_arrival [lindex $pins 0] slow}]
puts [format "clock: leaves now %.3f to %.3f ns" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
group_means leaves

# The branches and chains stay as built: repair neither sizes nor removes them.
foreach inst $branch_cells {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
}
dict for {group stages} $chains {
    foreach name $stages {
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets [[[[$block findInst $name] findITerm X] getNet] getName]]
    }
}

# Every buffer, inverter and gate of the clock trees is kept out of repair too, so that no repair resizes a
# clock path after the groups were balanced.
set queue [list [[$block findBTerm clk] getNet] [[$block findBTerm host_clk] getNet]]
set clock_cells 0
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf_|inv_|\w*lgcp)} [[$inst getMaster] getName]]} {
            continue
        }
        set_dont_touch [get_cells [$inst getName]]
        incr clock_cells
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "clock: $clock_cells clock tree cells kept out of repair"
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------

# Port delays now count from the mean register arrival at each corner.
read_sdc constraints/pna_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair at the slow and fast corners
# ------------------------------------------------------------------

# The SRAM inputs need the most hold, and sign-off reads them on extracted wires, so hold keeps 0.1 ns in hand.
# No cell is sized down, because the SRAM input drivers' sharp slews carry the SRAM hold.
repair_design
repair_timing -setup -setup_margin 0.05 -skip_size_down
repair_timing -hold -hold_margin 0.1 -skip_size_down
detailed_placement
check_placement -verbose
global_connect

write_db      $::env(PNA_BUILD)/clock.odb
write_def     $::env(PNA_BUILD)/clock.def
write_verilog $::env(PNA_BUILD)/clock.v

# ------------------------------------------------------------------
# Timing after the tree
# ------------------------------------------------------------------

source flow/report.tcl
estimate_parasitics -placement
report_stage clock
