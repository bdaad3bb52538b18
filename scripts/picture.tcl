# ------------------------------------------------------------------
# picture.tcl  Picture of the placed layout
# ------------------------------------------------------------------

read_lef $::env(PNA_TECH_LEF)
foreach lef $::env(PNA_LEFS) {
    read_lef $lef
}
read_def $::env(PNA_DEF)

save_image -width 1500 $::env(PNA_PICTURE)
