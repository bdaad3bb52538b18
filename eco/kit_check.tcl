# ------------------------------------------------------------------
# kit_check.tcl  Updated kit views against the installed ones
# ------------------------------------------------------------------

set banned_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
set wire_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set ratio        1.10
set tolerance    1e-5
set failures     {}

proc near {new old ratio} {
    set wanted [expr {$old * $ratio}]
    return [expr {abs($new - $wanted) <= $::tolerance * abs($wanted)}]
}

proc fail {message} {
    lappend ::failures $message
    puts "kit_check: FAIL $message"
}

# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------

read_lef $::env(PNA_KIT_TECH_LEF)
set tech [[ord::get_db] getTech]
set installed_db [odb::dbDatabase_create]
odb::read_lef $installed_db $::env(PNA_KIT_INSTALLED_TECH_LEF)
set installed_tech [$installed_db getTech]

set routing 0
foreach old_layer [$installed_tech getLayers] {
    if {[$old_layer getType] != "ROUTING"} {
        continue
    }
    incr routing
    set name [$old_layer getName]
    set layer [$tech findLayer $name]
    if {$layer == "NULL"} {
        fail "lef: no layer $name"
        continue
    }
    set wanted [expr {[lsearch -exact $wire_layers $name] >= 0 ? $ratio : 1.0}]
    set old_area [$old_layer getCapacitance]
    set old_edge [$old_layer getEdgeCapacitance]
    set new_area [$layer getCapacitance]
    set new_edge [$layer getEdgeCapacitance]
    if {$old_area <= 0 || $old_edge <= 0} {
        fail "lef: $name has no capacitance in the installed LEF"
    } elseif {![near $new_area $old_area $wanted] || ![near $new_edge $old_edge $wanted]} {
        fail "lef: $name CPERSQDIST $old_area -> $new_area, EDGECAPACITANCE $old_edge -> $new_edge, expected x $wanted"
    } else {
        puts [format "kit_check: lef %-9s CPERSQDIST %.4g -> %.4g  EDGECAPACITANCE %.4g -> %.4g  x %.3f" $name \
                  $old_area $new_area $old_edge $new_edge [expr {$new_area / $old_area}]]
    }
}
if {$routing != 7} {
    fail "lef: $routing routing layers in the installed LEF, expected 7"
}

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

proc cell_names {lib} {
    set names {}
    foreach cell [$lib find_liberty_cells_matching * 0 0] {
        lappend names [$cell name]
    }
    return [lsort $names]
}

# Both copies of a corner carry the same library name, so each is known by the set of libraries before its read.
foreach path $::env(PNA_KIT_INSTALLED_LIBS) {
    read_liberty $path
}
set installed_libs [get_libs *]
foreach lib $installed_libs {
    set installed_cells([$lib name]) [cell_names $lib]
}
foreach path $::env(PNA_KIT_LIBS) {
    read_liberty $path
}

set updated 0
foreach lib [get_libs *] {
    if {[lsearch -exact $installed_libs $lib] >= 0} {
        continue
    }
    incr updated
    set name [$lib name]
    if {![info exists installed_cells($name)]} {
        fail "liberty: $name is not among the installed libraries"
        continue
    }
    set cells [cell_names $lib]
    set present {}
    foreach cell $banned_cells {
        if {[lsearch -exact $cells $cell] >= 0} {
            lappend present $cell
        }
    }
    set missing {}
    foreach cell $installed_cells($name) {
        if {[lsearch -exact $banned_cells $cell] < 0 && [lsearch -exact $cells $cell] < 0} {
            lappend missing $cell
        }
    }
    set expected [expr {[llength $installed_cells($name)] - [llength $banned_cells]}]
    if {$present != {}} {
        fail "liberty: $name still holds $present"
    } elseif {$missing != {}} {
        fail "liberty: $name lost $missing"
    } elseif {[llength $cells] != $expected} {
        fail "liberty: $name has [llength $cells] cells, expected $expected"
    } else {
        puts "kit_check: liberty $name [llength $installed_cells($name)] -> [llength $cells] cells, none banned"
    }
}
if {$updated != [llength $::env(PNA_KIT_LIBS)]} {
    fail "liberty: $updated updated libraries read, expected [llength $::env(PNA_KIT_LIBS)]"
}

# ------------------------------------------------------------------
# Layer RC
# ------------------------------------------------------------------

# Layer RC is only accepted on a linked design, so an empty one is linked.
set netlist $::env(PNA_KIT_BUILD)/kit_check.v
set handle [open $netlist w]
puts $handle "module kit_check (); endmodule"
close $handle
read_verilog $netlist
link_design kit_check

proc layer_rc {path} {
    source $path
    set scene [sta::cmd_scene]
    set values {}
    foreach name $::wire_layers {
        lappend values $name [est::layer_capacitance [$::tech findLayer $name] $scene]
    }
    lappend values signal [est::wire_signal_capacitance $scene] clock [est::wire_clk_capacitance $scene]
    return $values
}

set old_rc [layer_rc $::env(PNA_KIT_INSTALLED_LAYER_RC)]
set new_rc [layer_rc $::env(PNA_KIT_LAYER_RC)]
foreach {name old} $old_rc {name_new new} $new_rc {
    if {$old <= 0 || ![near $new $old $ratio]} {
        fail "layer_rc: $name capacitance $old -> $new, expected x $ratio"
    } else {
        puts [format "kit_check: layer_rc %-7s capacitance %.5g -> %.5g  x %.3f" $name $old $new [expr {$new / $old}]]
    }
}

if {$failures != {}} {
    puts "kit_check: FAIL [llength $failures] faults"
    exit 1
}
puts "kit_check: PASS"
