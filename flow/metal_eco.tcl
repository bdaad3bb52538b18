# ------------------------------------------------------------------
# metal_eco.tcl  Metal-only change of the routed pna database
# ------------------------------------------------------------------

set ::env(PNA_DB) $::env(PNA_ECO_BASE)
source flow/setup.tcl

# The flow platform's layer and wire values, fitted to extraction
source $::env(PNA_LAYER_RC)
source flow/report.tcl

set ::clock_tree_built 1
read_sdc constraints/pna_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set build $::env(PNA_BUILD)
file mkdir $build/reports

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

# One change a line: "net NAME" makes a net, "disconnect INST PIN NET" breaks a pin off the net it must be on,
# "connect INST PIN NET" joins a free pin to a net. Names are as the DEF writes them.
set lines {}
set handle [open $::env(PNA_ECO_PATCH)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[llength $words]} {
        lappend lines [list $number {*}$words]
    }
}
close $handle

proc patch_error {number text} {
    error "metal_eco: line $number of the patch: $text"
}

# Spares, ties and clock cells are kept from repair by a do-not-touch, which also refuses a new connection. The
# patch clears it on what it changes and sets it again afterwards.
set kept {}

proc release {object} {
    global kept
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend kept $object
    }
}

proc patch_iterm {number name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        patch_error $number "no instance $name"
    }
    release $inst
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        patch_error $number "$name ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# Instances before the change: master, place, orientation and status
proc instance_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}
set before [instance_state]

# A design cell may be rewired, but an output left open until now may only be a spare's or a tie's.
set driving {}
foreach entry $lines {
    set inst [$block findInst [lindex $entry 2]]
    if {[lindex $entry 1] in {connect disconnect} && $inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set driving [lindex $entry 2] 1
            }
        }
    }
}
set touched {}
set changed {}
foreach entry $lines {
    set number [lindex $entry 0]
    set words  [lrange $entry 1 end]
    switch -- [lindex $words 0] {
        net {
            if {[llength $words] != 2} {
                patch_error $number "net takes one name"
            }
            if {[$block findNet [lindex $words 1]] ne "NULL"} {
                patch_error $number "net [lindex $words 1] exists"
            }
            odb::dbNet_create $block [lindex $words 1]
        }
        disconnect {
            if {[llength $words] != 4} {
                patch_error $number "disconnect takes an instance, a pin and its net"
            }
            lassign $words - name pin net_name
            set iterm [patch_iterm $number $name $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $net_name} {
                patch_error $number "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $net_name"
            }
            release $net
            $iterm disconnect
            dict set touched $net_name 1
            dict set changed $name 1
        }
        connect {
            if {[llength $words] != 4} {
                patch_error $number "connect takes an instance, a pin and a net"
            }
            lassign $words - name pin net_name
            set iterm [patch_iterm $number $name $pin]
            if {[$iterm getNet] ne "NULL"} {
                patch_error $number "$name/$pin is still on [[$iterm getNet] getName]"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                patch_error $number "no net $net_name"
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && ![regexp {^spare_\d+_} $name] && ![string match sg13g2_tie* $master] \
                    && ![dict exists $driving $name]} {
                patch_error $number "$name is neither a spare nor a tie, and its outputs were open"
            }
            release $net
            $iterm connect $net
            dict set touched $net_name 1
            dict set changed $name 1
        }
        default {
            patch_error $number "unknown change [lindex $words 0]"
        }
    }
}

foreach object $kept {
    $object setDoNotTouch 1
}

# Every pin that the patch reached must end on a net, or be an output left open
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "metal_eco: $name/[[$iterm getMTerm] getName] is left open by the patch"
        }
    }
}
if {[instance_state] ne $before} {
    error "metal_eco: the patch added, removed, moved, resized or turned an instance"
}
puts "metal_eco: [llength $lines] changes, [dict size $changed] instances and [dict size $touched] nets touched"

# ------------------------------------------------------------------
# Routes of the changed nets
# ------------------------------------------------------------------

# Only the touched nets lose their wires. Every other net is held under a do-not-touch while they are routed,
# since the router otherwise moves a neighbour's wire to make way, and the cells and fill stay put.
set held {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1

foreach net $held {
    $net setDoNotTouch 0
}
if {[instance_state] ne $before} {
    error "metal_eco: routing moved or changed an instance"
}
check_placement -verbose
check_antennas -report_file $build/reports/final_antenna.rpt

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PNA_RCX_RULES)
write_spef $build/final.spef
read_spef  $build/final.spef
report_stage final
