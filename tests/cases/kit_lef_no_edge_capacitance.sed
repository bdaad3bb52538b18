# ------------------------------------------------------------------
# kit_lef_no_edge_capacitance.sed  Technology LEF without the edge capacitance of Metal4
# ------------------------------------------------------------------
/^LAYER Metal4$/,/^END Metal4$/{/EDGECAPACITANCE/d}
