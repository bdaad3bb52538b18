# ------------------------------------------------------------------
# table_reset_sdf.tcl  Delays of a routed pna for timed simulation
# ------------------------------------------------------------------

# Inputs
foreach name {PNA_RESET_NETLIST PNA_RESET_SPEF} {
    if {![file exists $::env($name)]} {
        puts "table_reset_sdf: $::env($name) is missing"
        exit 1
    }
}

foreach lib $::env(PNA_RESET_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PNA_RESET_NETLIST)
link_design pna

# Extracted parasitics
# Each net of the netlist must find its parasitics, or the delays would be those of wires without load.
read_spef $::env(PNA_RESET_SPEF)
report_parasitic_annotation

# Delays
# Clock edges are taken as propagated through the tree, since the bench drives the ports and nothing else.
create_clock -name clk      -period 6.666 [get_ports clk]
create_clock -name host_clk -period 10.0  [get_ports host_clk]
set_propagated_clock [all_clocks]

write_sdf -divider . -digits 4 -no_timestamp $::env(PNA_RESET_SDF)
puts "table_reset_sdf: wrote $::env(PNA_RESET_SDF)"
