# ------------------------------------------------------------------
# unit_area.tcl  Synthesis of one pna unit for its area
# ------------------------------------------------------------------

lassign $argv top netlist
set sources [lrange $argv 2 end]

set_thread_count $::env(THREADS)

# Libraries, cells first since the first sets the units
foreach lib $::env(PNA_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(PNA_TECH_LEF)
foreach lef $::env(PNA_LEFS) {
    read_lef $lef
}

# Cells left to the layout, as in the block synthesis
set_dont_use {sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl*}

# Design
# The top's own logic is synthesized with every unit as a black box.
foreach parameter [expr {[info exists ::env(PNA_UNIT_PARAMETERS)] ? $::env(PNA_UNIT_PARAMETERS) : ""}] {
    read_rtl -parameter $parameter
}
foreach box [expr {[info exists ::env(PNA_UNIT_BLACKBOXES)] ? $::env(PNA_UNIT_BLACKBOXES) : ""}] {
    read_rtl -blackbox $box
}
read_rtl -top $top $sources

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
if {$top eq "pna"} {
    set ::env(PNA_TEST_CONTROLS) free
    read_sdc -read_dir /opt/signoff -read_dir constraints constraints/pna_func.sdc
} else {
    read_sdc -read_dir constraints constraints/pna_unit.sdc
}

# Clock gates stay as instantiated
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort medium

report_results
report_cell_usage
write_netlist $netlist
