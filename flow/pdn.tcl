# ------------------------------------------------------------------
# pdn.tcl  Power grid of pna
# ------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip. The rails join the TopMetal1
# straps through via stacks: Metal5 straps in the core would run along the rails and cut the stacks of the rails
# beside them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 3.28 -pitch 64.32 -offset 16.0 -spacing 6.56
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# Each SRAM has its supplies as upright Metal4 pins, VDD! below the array and VDDARRAY! over it. Metal5 straps
# every 15 um cross both groups and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram -voltage_domains CORE -cells {RM_IHPSG13_1P_.*} -halo {5 5 5 5} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 1.60 -pitch 15.0 -offset 5.0 -spacing 5.9
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
