# ------------------------------------------------------------------
# handoff.tcl  Abstract and timing view of one corner and mode
# ------------------------------------------------------------------

set corner $::env(PNA_CORNER)
set mode   $::env(PNA_MODE)
set out    $::env(PNA_HANDOFF)
set name   [expr {$mode eq "func" ? "pna_$corner" : "pna_${mode}_$corner"}]

# Only this corner's Liberty is loaded: with several corners in a session, a fast view takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
read_db $::env(PNA_BUILD)/final.odb
define_corners $corner
foreach lib $::env(PNA_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
}

# The abstract does not depend on the corner or the mode, so the slow func session writes it.
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/pna.lef
}

# The views are written from the mode's constraints, without the inputs' driving cell (PNA_NO_DRIVER), with
# propagated clocks and on the corner's own extraction (PNA_SPEF).
set ::clock_tree_built 1
set ::env(PNA_NO_DRIVER) 1
read_sdc constraints/pna_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PNA_SPEF)
write_timing_model -scene $corner -library_name $name $out/$name.lib

# The resets are bounded without clock latency, so their arcs must take no credit for the tree's insertion delay.
# A second view written with ideal clocks gives those arcs, and the hand-off moves them into this view.
unset_propagated_clock [all_clocks]
write_timing_model -scene $corner -library_name $name $::env(PNA_IDEAL)/$name.lib
