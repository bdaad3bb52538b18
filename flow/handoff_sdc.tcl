# ------------------------------------------------------------------
# handoff_sdc.tcl  Self-contained SDC of one mode
# ------------------------------------------------------------------

set mode  $::env(PNA_MODE)
set out   $::env(PNA_HANDOFF)
set sdc   $out/pna_$mode.sdc
set written $sdc.written

# Routed design at the three corners, on the hand-off's own corner SPEFs
read_db $::env(PNA_BUILD)/final.odb
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(PNA_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
foreach corner {slow typ fast} {
    read_spef -corner $corner $out/pna_$corner.spef
}

# The constraints are read as sign-off reads them, after the tree. With all three corners loaded, each port
# budget takes the register clock pin that lies nearest the mean clock arrival at every corner at once.
set ::clock_tree_built 1
read_sdc constraints/pna_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $written

# ------------------------------------------------------------------
# Header and corner-free driving cell
# ------------------------------------------------------------------

# The writer's leading comments are replaced by this header. set_driving_cell loses its -library, which names
# the slow corner's cells, so that a session of any one corner finds sg13g2_buf_2 in its own Liberty.
set input [open $written]
set lines [split [string trimright [read $input] \n] \n]
close $input
while {[llength $lines] && [string match #* [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
}

set output [open $sdc w]
puts $output "# ------------------------------------------------------------------"
puts $output "# pna_$mode.sdc  Generated, $mode mode of pna after the clock tree"
puts $output "# ------------------------------------------------------------------"
puts $output ""
puts $output "# Written by flow/handoff_sdc.tcl from constraints/pna_$mode.sdc on the routed layout, with propagated"
puts $output "# clocks and the slow, typ and fast corners. It sources no file. Times are in ns, loads in pF."
puts $output ""
puts $output "set_units -time ns -capacitance pF"
set dropped 0
foreach line $lines {
    if {[string match set_driving_cell* $line]} {
        incr dropped [regsub -- {-library \S+ } $line {} line]
    }
    puts $output $line
}
close $output
file delete $written

if {[llength [lsearch -all -regexp $lines {^\s*(source|read_sdc|include)\s}]]} {
    error "handoff_sdc: $sdc still reads another file"
}
puts "handoff_sdc: $sdc, [llength $lines] lines, $dropped library names taken off set_driving_cell"
