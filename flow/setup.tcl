# ------------------------------------------------------------------
# setup.tcl  Views of the three corners and the design
# ------------------------------------------------------------------

# Layout views, or the saved database of an earlier stage
if {[info exists ::env(PNA_DB)]} {
    read_db $::env(PNA_DB)
} else {
    read_lef $::env(PNA_TECH_LEF)
    foreach lef $::env(PNA_LEFS) {
        read_lef $lef
    }
}

# Timing views
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(PNA_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# Netlist
if {[info exists ::env(PNA_NETLIST)]} {
    read_verilog $::env(PNA_NETLIST)
    link_design pna
}

# Wire estimate from the technology LEF
set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal4
