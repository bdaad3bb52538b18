# ------------------------------------------------------------------
# handoff.tcl  Abstract and timing view of one corner
# ------------------------------------------------------------------

set corner $::env(PNA_CORNER)
set out    $::env(PNA_HANDOFF)

# Only this corner's Liberty is loaded: with several corners in a session, a fast view takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
read_db $::env(PNA_BUILD)/final.odb
define_corners $corner
foreach lib $::env(PNA_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
}

# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/pna.lef
}

# The views are written from the func constraints, without the inputs' driving cell (PNA_NO_DRIVER), with propagated clocks
# and extracted wires.
set ::clock_tree_built 1
set ::env(PNA_NO_DRIVER) 1
read_sdc constraints/pna_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PNA_BUILD)/final.spef
write_timing_model -scene $corner -library_name pna_$corner $out/pna_$corner.lib
