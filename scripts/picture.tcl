# ------------------------------------------------------------------
# picture.tcl  Picture of a layout stage
# ------------------------------------------------------------------

read_lef $::env(PNA_TECH_LEF)
foreach lef $::env(PNA_LEFS) {
    read_lef $lef
}
read_def $::env(PNA_DEF)

set width 1500
if {[info exists ::env(PNA_PICTURE_WIDTH)]} {
    set width $::env(PNA_PICTURE_WIDTH)
}

# ------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------

# Box around every cell named spare_N_*, by cluster number, in um
proc spare_boxes {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} {
            continue
        }
        set box [$inst getBBox]
        set cell [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        if {[dict exists $boxes $index]} {
            lassign [dict get $boxes $index] x0 y0 x1 y1
            lassign $cell a0 b0 a1 b1
            set cell [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
        dict set boxes $index $cell
    }
    return $boxes
}

# Each cluster gets an outlined box and its number above it. Labels and markers are drawn only in the GUI, so the
# picture is then made by openroad -gui, and the boxes are loaded as a marker category from a router-style report.
set spare_margin 8.0
set spare_count  0
if {[info exists ::env(PNA_PICTURE_SPARES)]} {
    if {![gui::enabled]} {
        error "picture: spare clusters are marked only in openroad -gui"
    }
    set boxes [spare_boxes]
    set spare_count [dict size $boxes]
    if {$spare_count == 0} {
        error "picture: no spare cluster in $::env(PNA_DEF)"
    }

    set report [file tempfile report_path spare_clusters.rpt]
    dict for {index box} $boxes {
        lassign $box x0 y0 x1 y1
        # Two outlines 2 um apart read as one heavier line over the routing at the README's width.
        foreach margin [list $spare_margin [expr {$spare_margin + 2}]] {
            puts $report "violation type: Spare cluster"
            puts $report "\tsrcs: "
            puts $report [format "\tbbox = ( %.3f, %.3f ) - ( %.3f, %.3f ) on Layer Metal1" [expr {$x0 - $margin}] \
                [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
        add_label -position [list [expr {($x0 + $x1) / 2}] [expr {$y1 + $spare_margin + 4}]] -anchor "bottom center" \
            -color white -size 14 $index
    }
    close $report
    gui::select_marker_category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Spare clusters" $report_path]
    file delete $report_path
}

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# The GUI's view has no size of its own, so there the area is the die with a margin for the pins.
set area {}
if {[gui::enabled]} {
    set die    [[ord::get_db_block] getDieArea]
    set dbu    [[ord::get_db_block] getDefUnits]
    set margin [expr {0.02 * max([$die dx], [$die dy]) / $dbu}]
    set area   [list -area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
        [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]]
}

set picture [file normalize $::env(PNA_PICTURE)]
file delete -force $picture

# A heat map, such as Placement Density, on 20 um tiles in place of the layers and cells
if {[info exists ::env(PNA_HEATMAP)]} {
    set map [lindex [split $::env(PNA_HEATMAP) /] end]
    gui::set_heatmap [lindex $map 0] GridX 20
    gui::set_heatmap [lindex $map 0] GridY 20
    save_image {*}$area -width $width -display_option [list "Heat Maps/$::env(PNA_HEATMAP)" true] \
        -display_option {{Layers/*} false} -display_option {{Instances/StdCells/*} false} $picture
} else {
    save_image {*}$area -width $width $picture
}
if {![file exists $picture]} {
    error "picture: $::env(PNA_PICTURE) was not written"
}
puts "picture: $::env(PNA_PICTURE), $width pixels wide, $spare_count spare clusters marked"
