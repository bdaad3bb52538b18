# ------------------------------------------------------------------
# repair_size_down.tcl  Flow settings whose repair may size cells down
# ------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
repair_timing -setup -setup_margin 0.05
