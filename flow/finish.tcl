# ------------------------------------------------------------------
# finish.tcl  Final database, netlist and parasitics of pna
# ------------------------------------------------------------------

set ::env(PNA_DB) $::env(PNA_BUILD)/trim.odb
source flow/setup.tcl
source flow/report.tcl

set ::clock_tree_built 1
read_sdc constraints/pna_func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Checks of the routed layout
# ------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $::env(PNA_BUILD)/reports/final_antenna.rpt

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the router's patches.
write_db      $::env(PNA_BUILD)/final.odb
write_def     $::env(PNA_BUILD)/final.def
write_verilog $::env(PNA_BUILD)/final.v

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PNA_RCX_RULES)
write_spef $::env(PNA_BUILD)/final.spef
read_spef  $::env(PNA_BUILD)/final.spef
report_stage final
