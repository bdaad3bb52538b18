# ------------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas and fill of pna
# ------------------------------------------------------------------

set ::env(PNA_DB) $::env(PNA_BUILD)/clock.odb
source flow/setup.tcl

# The flow platform's layer and wire values, fitted to extraction. The technology LEF's give half the
# capacitance that routed wires show, which left weak drivers on long nets.
source $::env(PNA_LAYER_RC)
source flow/report.tcl

set_dont_use {sg13g2_buf_1 sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_sighold}

set ::env(PNA_TEST_CONTROLS) free
set ::clock_tree_built 1
read_sdc constraints/pna_func.sdc
set_propagated_clock [all_clocks]

set reports $::env(PNA_BUILD)/reports
file mkdir $reports

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Signals and clocks stay on Metal2 to Metal5, and Metal1 serves only the cells' own pins. Metal2 loses most of its
# capacity to pin access, so it is held back hardest.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
source flow/clock_ndr.tcl

global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

# Routed wires load some long nets more than the estimate does, so slew and load keep a margin. No cell is sized
# down, so that the SRAM input drivers keep their sharp slews.
# The 0.5 ns slew limit is the flow's own, not the SDC's. Weak drivers on long nets beside the SRAM rows left
# slews of 0.6 to 1.3 ns, and those nets carried most of the coupling bound's setup loss (integration notes
# Section 15).
set_max_transition 0.5 [current_design]
# Setup keeps a margin for coupling, which the flow's extraction leaves out: the clock alone moves the insertion
# delay by about 0.1 ns each way at slow (integration notes Section 15).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -skip_size_down

# The SRAM inputs take 0.15 ns more hold margin, in this session only, because coupling took their hold at fast.
# A margin of 0.25 ns on every endpoint took 11% of the cell area in hold buffers (integration notes Section 16.4).
set sram_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    lappend sram_clock_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
}
set_clock_uncertainty -hold 0.20 $sram_clock_pins
repair_timing -hold -hold_margin 0.1 -skip_size_down
set_clock_uncertainty -hold 0.05 $sram_clock_pins
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_repair

# Spacing on the nets of near-critical paths, then the global routes again
source flow/signal_ndr.tcl
estimate_parasitics -global_routing
report_stage signal_ndr

# ------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose

# Decap cells where they fit, plain fill in the gaps below four sites (integration notes Section 13)
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

check_antennas -report_file $reports/antenna.rpt

write_db  $::env(PNA_BUILD)/route.odb
write_def $::env(PNA_BUILD)/route.def
