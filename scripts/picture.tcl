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
save_image -width $width $::env(PNA_PICTURE)
