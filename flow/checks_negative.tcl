# ------------------------------------------------------------------
# checks_negative.tcl  Supply and constraint checks on bad inputs
# ------------------------------------------------------------------

set ::env(PNA_DB) $::env(PNA_BUILD)/place.odb
source flow/setup.tcl
source flow/checks.tcl

# One supply pin taken off its net must fail
set victim [lindex [[ord::get_db_block] getInsts] 0]
foreach iterm [$victim getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
    }
}
if {![catch check_supplies message]} {
    error "checks_negative: a disconnected supply pin passed"
}
puts "checks_negative: $message"

# Constraints without the output delays of the markers must fail
read_sdc $::env(PNA_BAD_SDC)
if {![catch check_constraints message]} {
    error "checks_negative: an unconstrained output passed"
}
puts "checks_negative: [lindex [split $message \n] 0]"
