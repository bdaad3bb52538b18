# ------------------------------------------------------------------
# netlist_def.tcl  Synthesized netlist as an unplaced DEF
# ------------------------------------------------------------------

read_lef $::env(PNA_TECH_LEF)
foreach lef $::env(PNA_LEFS) {
    read_lef $lef
}
read_verilog $::env(PNA_NETLIST)
link_design pna

# The crossings check reads connectivity alone, so the outline is the frozen one and no cell is placed.
initialize_floorplan -die_area {0 0 1908.03 1272.02} -core_area {15.36 15.12 1892.64 1254.96} -site CoreSite
write_def $::env(PNA_DEF)
