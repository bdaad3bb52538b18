# ------------------------------------------------------------------
# place.tcl  Placement, scan stitching and placed timing of pna
# ------------------------------------------------------------------

set ::env(PNA_DB) $::env(PNA_BUILD)/floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Cells kept out of repair
# The kit update bans the delay cells and the weakest buffer, so repair does without them from the start.
set_dont_use {sg13g2_buf_1 sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sighold}

# Functional constraints with scan_en and test_mode free, so that shift paths are timed too
set ::env(PNA_TEST_CONTROLS) free
read_sdc constraints/pna_func.sdc

# ------------------------------------------------------------------
# Global placement, spares and scan chains
# ------------------------------------------------------------------

# One site of padding each side brings the cells to about 67% of the rows outside the SRAMs and halos, and the
# density target stays five points above that fill.
global_placement -density 0.72 -pad_left 1 -pad_right 1 -timing_driven

# The spare clusters go where the first placement leaves the logic, and their flops join the chains.
spare_clusters
revision_pairs
scan_stitch

global_placement -incremental -density 0.72 -pad_left 1 -pad_right 1 -timing_driven

# ------------------------------------------------------------------
# Electrical repair and legal placement
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Cells added since the grid, the scan output buffers among them, join the supplies
global_connect

write_db      $::env(PNA_BUILD)/place.odb
write_def     $::env(PNA_BUILD)/place.def
write_verilog $::env(PNA_BUILD)/place.v

# ------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------

# The SRAMs' inputs need the most hold at the slow corner, so hold is reported there as well as at the fast one.
# The test controls are now held as in functional mode, so that the figures are those of the func constraints.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

source flow/checks.tcl
check_supplies
check_constraints

set reports $::env(PNA_BUILD)/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/place_timing.rpt
report_tns         -max -digits 3 >> $reports/place_timing.rpt
report_worst_slack -min -digits 3 >> $reports/place_timing.rpt
report_tns         -min -digits 3 >> $reports/place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end -digits 3 >> $reports/place_timing.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -format end -digits 3 >> $reports/place_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format end -digits 3 >> $reports/place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
report_design_area >> $reports/place_timing.rpt
