# ------------------------------------------------------------------
# routing_above_metal5.tcl  Flow settings the floorplan check must refuse
# ------------------------------------------------------------------

set utilization 0.60
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
