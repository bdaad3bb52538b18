# ------------------------------------------------------------------
# handoff.tcl  Abstract and timing view of one corner
# ------------------------------------------------------------------

set ::env(PNA_DB) $::env(PNA_BUILD)/final.odb
source flow/setup.tcl

set corner $::env(PNA_CORNER)
set out    $::env(PNA_HANDOFF)

# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/pna.lef
}

# One corner a session: with several loaded, a fast view would take the slow clock-to-output. The views are
# written from the func constraints, without the inputs' driving cell (PNA_NO_DRIVER), with propagated clocks
# and extracted wires.
set ::clock_tree_built 1
set ::env(PNA_NO_DRIVER) 1
read_sdc constraints/pna_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PNA_BUILD)/final.spef
write_timing_model -scene $corner -library_name pna_$corner $out/pna_$corner.lib
