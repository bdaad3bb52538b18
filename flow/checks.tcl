# ------------------------------------------------------------------
# checks.tcl  Supply and constraint checks of a stage
# ------------------------------------------------------------------

# Every supply pin of every cell and macro is on a net
proc check_supplies {} {
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins] > 0} {
        error "checks: [llength $open_pins] supply pins on no net, first [lindex $open_pins 0]"
    }
    puts "checks: every supply pin is on a net"
}

# No endpoint is left unconstrained
proc check_constraints {} {
    with_output_to_variable text {
        check_setup -unconstrained_endpoints -verbose
    }
    if {[regexp -nocase {unconstrained endpoint} $text]} {
        error "checks: [string trim $text]"
    }
    puts "checks: every endpoint is constrained"
}
