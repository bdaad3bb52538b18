# ------------------------------------------------------------------
# synth.tcl  Synthesis of pna at the slow corner
# ------------------------------------------------------------------

lassign $argv top netlist stages
set sources [lrange $argv 3 end]

set_thread_count $::env(THREADS)

# Libraries, cells first since the first sets the units
foreach lib $::env(PNA_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(PNA_TECH_LEF)
foreach lef $::env(PNA_LEFS) {
    read_lef $lef
}

# Cells left to the layout
# Delay cells and the weakest buffer are kept out from the start, since each one costs instances in the kit-update ECO.
set_dont_use {sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl*}

# Design
read_rtl -top $top $sources

# Registers
# Registers keep their names and stay even where constant or equal, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints, with the test controls free as in the layout
set ::env(PNA_TEST_CONTROLS) free
read_sdc -read_dir /opt/signoff -read_dir constraints constraints/pna_func.sdc

# Clock gates and synchronizers stay as instantiated
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Metal revision ties and bit nets
# Both ties of each pair and the bit nets stay, so that a metal-only change can move a bit to the other tie and
# the status record still reads the net rather than a constant folded into its logic.
set_dont_touch [get_cells -hierarchical {u_metal_rev.u_bit*}]
set_dont_touch [get_nets {metal_revision[*]}]

synthesize -effort max -stages $stages

report_results
report_cell_usage
write_netlist $netlist
