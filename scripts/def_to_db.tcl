# ------------------------------------------------------------------
# def_to_db.tcl  OpenROAD database of a routed DEF
# ------------------------------------------------------------------

# Sign-off reads layouts through OpenROAD, which cannot read the layout tool's database, so a routed DEF is
# loaded into one of its own.
read_lef $::env(PNA_TECH_LEF)
foreach lef $::env(PNA_LEFS) {
    read_lef $lef
}
read_def $::env(PNA_DEF)
write_db $::env(PNA_ODB)
