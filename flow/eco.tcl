# ------------------------------------------------------------------
# eco.tcl  Kit-update ECO of the routed pna
# ------------------------------------------------------------------

# The design is read from the frozen DEF onto the updated technology LEF, not from the frozen database. That
# database carries the old LEF's layers, whose capacitance the update raises. Read from DEF, every layer is the
# updated one, as in sign-off's platform LEF.
source flow/setup.tcl
read_def $::env(PNA_FROZEN_DEF)

# The layer RC script sets the vias to a tenth of the technology LEF's resistance, and extraction reads it from
# the layers. Sign-off extracts with the LEF's figures, so these are put back.
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cuts $layer [$layer getResistance]
    }
}
source $::env(PNA_LAYER_RC)
dict for {layer ohms} $cuts {
    $layer setResistance $ohms
}

source flow/report.tcl
source flow/eco_report.tcl

set block [ord::get_db_block]
set reports $::env(PNA_BUILD)/reports
file mkdir $reports

# Supply rules, which a DEF does not carry
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}

# Cells barred by the update, on top of their absence from its Liberty, and those the flow keeps out
set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
set_dont_use [concat $banned {sg13g2_lgcp_1 sg13g2_sighold}]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ------------------------------------------------------------------
# Modes and extraction
# ------------------------------------------------------------------

# Both modes are timed at all three corners in one session, so that repair sees the shift paths too.
set ::clock_tree_built 1
set_mode func
set_mode shift
foreach corner {slow typ fast} {
    define_scene shift_$corner -mode shift -liberty $::env(PNA_[string toupper $corner]_LIBS)
}
set_mode func

define_process_corner -ext_model_index 0 X
extract_corners frozen

# Port delays count from the registers' mean clock arrival, so the constraints follow the extraction.
read_sdc -mode func  constraints/pna_func.sdc
read_sdc -mode shift constraints/pna_shift.sdc
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Failures before any change
# ------------------------------------------------------------------

set before [report_classes before $banned]
set start  [layout_state]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Banned cells take the smallest buffer left, and repair then restores their delay where hold needs it.
foreach name [banned_instances $banned] {
    replace_cell $name sg13g2_buf_2
}

remove_fillers

# The DEF holds no global routes, so every net gets one first, and the session's new routes see the others.
global_route
global_route -start_incremental

# repair_design also sharpens edges on nets that meet every limit, so it runs only where a limit fails.
if {[dict get $before limits] > 0} {
    repair_design -slew_margin 10 -cap_margin 10
}

# With the corners' RC and the LEF's via resistance, this tool read hold at the fast corner within 2 ps of
# sign-off on the frozen layout, and setup at the slow corner 0.09 ns worse. Setup keeps a small margin, and hold
# is mended only at the ends that miss its own.
repair_timing -setup -setup_margin 0.05 -skip_cell_moves
repair_timing -hold -hold_margin 0.03 -hold_missed_only

# Only new and resized cells are legalized.
set changes [layout_changes $start [layout_state]]
set changed [concat [dict get $changes added] [dict get $changes resized]]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

set changes [layout_changes $start [layout_state]]
foreach name [dict get $changes nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations after routing"

# Plain fill only: the kit's decap cells break rule M1.b of its deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Change count
# ------------------------------------------------------------------

set now [layout_state]
check_frame $start $now
set changes [layout_changes $start $now]
set count [open $reports/eco_changes.rpt w]
foreach kind {added removed resized moved fill_added fill_removed nets} {
    set names [dict get $changes $kind]
    puts [format "eco: %-12s %6d" $kind [llength $names]]
    puts $count [format "%-12s %6d  %s" $kind [llength $names] [join $names]]
}
close $count

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the router's patches.
write_db      $::env(PNA_BUILD)/final.odb
write_def     $::env(PNA_BUILD)/final.def
write_verilog $::env(PNA_BUILD)/final.v

extract_corners final
report_classes after $banned
