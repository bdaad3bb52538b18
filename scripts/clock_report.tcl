# ------------------------------------------------------------------
# clock_report.tcl  Skew, insertion and SRAM clock advance per corner
# ------------------------------------------------------------------

# Reads PNA_DEF with the views of tools.mk, in openroad, and prints for each corner the registers' insertion
# delay and spread of each clock, of clk's registers behind each clock gate and of its free registers, and the
# advance of every SRAM clock pin on the mean of clk's registers. Arrivals are the middle of early and late, on
# the wires of PNA_SPEF where it is given, else on wires estimated from the placement. Exits 1 on a layout
# without a tree, on a clock gate that drives no register, on any arrival it can't read, and on a figure outside
# PNA_MAX_SKEW or the window PNA_ADVANCE (low high, ns).

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

foreach name {PNA_DEF PNA_TECH_LEF PNA_LEFS PNA_SLOW_LIBS PNA_TYP_LIBS PNA_FAST_LIBS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set max_skew 0.15
if {[info exists ::env(PNA_MAX_SKEW)]} {
    set max_skew $::env(PNA_MAX_SKEW)
}
set advance_window {0.1 0.8}
if {[info exists ::env(PNA_ADVANCE)]} {
    set advance_window $::env(PNA_ADVANCE)
}

# ------------------------------------------------------------------
# Views and constraints
# ------------------------------------------------------------------

if {[catch {
    read_lef $::env(PNA_TECH_LEF)
    foreach lef $::env(PNA_LEFS) {
        read_lef $lef
    }
    define_corners slow typ fast
    foreach corner {slow typ fast} {
        foreach lib $::env(PNA_[string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    read_def $::env(PNA_DEF)
    set ::clock_tree_built 1
    read_sdc constraints/pna_func.sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(PNA_SPEF)]} {
        read_spef $::env(PNA_SPEF)
    } else {
        set_wire_rc -signal -layer Metal3
        set_wire_rc -clock  -layer Metal4
        estimate_parasitics -placement
    }
} error]} {
    fail "cannot load $::env(PNA_DEF): $error"
}

# Middle of the early and late arrival of the rising edge at a pin
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        fail "no rising arrival at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# ------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------

set sram_pins {}
set register_pins {clk {} host_clk {}}
foreach clock {clk host_clk} {
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            if {$clock eq "clk"} {
                lappend sram_pins $pin
            }
        } elseif {![string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
            dict lappend register_pins $clock $pin
        }
    }
}
if {[llength $sram_pins] != 8} {
    fail "[llength $sram_pins] SRAM clock pins on clk, 8 expected"
}

# A clock that reaches its registers without a buffer has no tree.
foreach clock {clk host_clk} {
    set source [get_nets $clock]
    set direct 0
    foreach pin [dict get $register_pins $clock] {
        if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $source]} {
            incr direct
        }
    }
    if {$direct > 0} {
        fail "$clock has no tree: $direct register clock pins on the port's net"
    }
}

# ------------------------------------------------------------------
# Gate groups
# ------------------------------------------------------------------

# Each clk register belongs to the clock gate found upstream of its clock pin through the tree's buffers and
# inverters, or to the free group when the trace reaches the port. Every gate on clk must drive registers.
set block [ord::get_db_block]
set group_of_net {}
proc clock_group {net} {
    global group_of_net
    set start $net
    set seen {}
    while {1} {
        set name [$net getName]
        if {[dict exists $group_of_net $name]} {
            set group [dict get $group_of_net $name]
            break
        }
        if {$name in $seen} {
            fail "clock net $name lies on a loop"
        }
        lappend seen $name
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set group free
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set group [$inst getName]
            break
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            fail "clock net $name is driven by [$inst getName], a $master"
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName] on the clock has no input"
        }
    }
    foreach name $seen {
        dict set group_of_net $name $group
    }
    return $group
}

set groups {}
foreach pin [dict get $register_pins clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        fail "no layout pin for [get_full_name $pin]"
    }
    dict lappend groups [clock_group [$iterm getNet]] $pin
}
set host_gates {}
foreach pin [dict get $register_pins host_clk] {
    dict set host_gates [clock_group [[sta::sta_to_db_pin $pin] getNet]] 1
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && ![dict exists $groups [$inst getName]] \
            && ![dict exists $host_gates [$inst getName]]} {
        fail "clock gate [$inst getName] drives no register"
    }
}

# ------------------------------------------------------------------
# Figures per corner
# ------------------------------------------------------------------

set failures {}
puts [format "%-6s %-9s %6s %10s %10s %10s %10s" corner clock sinks "mean (ns)" "min (ns)" "max (ns)" "skew (ns)"]
foreach corner {slow typ fast} {
    foreach clock {clk host_clk} {
        set times {}
        foreach pin [dict get $register_pins $clock] {
            set time [rise_arrival $pin $corner]
            dict set arrivals $corner [get_full_name $pin] $time
            lappend times $time
        }
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low   [tcl::mathfunc::min {*}$times]
        set high  [tcl::mathfunc::max {*}$times]
        set skew  [expr {$high - $low}]
        dict set means $corner $clock $mean
        puts [format "%-6s %-9s %6d %10.3f %10.3f %10.3f %10.3f" $corner $clock [llength $times] $mean $low $high $skew]
        if {$skew > $max_skew} {
            lappend failures [format "%s spread %.3f ns at %s over %.3f" $clock $skew $corner $max_skew]
        }
    }
}

puts ""
puts [format "%-6s %-32s %6s %10s %10s %10s" corner "clk group" sinks "mean (ns)" "min (ns)" "max (ns)"]
foreach corner {slow typ fast} {
    foreach group [lsort [dict keys $groups]] {
        set times [lmap pin [dict get $groups $group] {dict get $arrivals $corner [get_full_name $pin]}]
        puts [format "%-6s %-32s %6d %10.3f %10.3f %10.3f" $corner $group [llength $times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times]]
    }
}

puts ""
puts [format "%-6s %-24s %10s %12s" corner "SRAM clock pin" "arrival" "advance (ns)"]
lassign $advance_window least most
foreach corner {slow typ fast} {
    set mean [dict get $means $corner clk]
    foreach pin $sram_pins {
        set arrival [rise_arrival $pin $corner]
        set advance [expr {$mean - $arrival}]
        puts [format "%-6s %-24s %10.3f %12.3f" $corner [get_full_name $pin] $arrival $advance]
        if {$corner eq "slow" && ($advance < $least || $advance > $most)} {
            lappend failures [format "%s advance %.3f ns at slow outside %.2f to %.2f" [get_full_name $pin] \
                $advance $least $most]
        }
    }
}

if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "clock_report: PASS"
exit 0
