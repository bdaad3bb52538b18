# ------------------------------------------------------------------
# picture.tcl  Picture of the placed layout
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
# A heat map, such as Placement Density, on 20 um tiles in place of the layers and cells
if {[info exists ::env(PNA_HEATMAP)]} {
    set map [lindex [split $::env(PNA_HEATMAP) /] end]
    gui::set_heatmap [lindex $map 0] GridX 20
    gui::set_heatmap [lindex $map 0] GridY 20
    save_image -width $width -display_option [list "Heat Maps/$::env(PNA_HEATMAP)" true] \
        -display_option {{Layers/*} false} -display_option {{Instances/StdCells/*} false} $::env(PNA_PICTURE)
} else {
    save_image -width $width $::env(PNA_PICTURE)
}
