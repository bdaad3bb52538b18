# ------------------------------------------------------------------
# enable_duty.tcl  Register enables of the RTL, with probes
# ------------------------------------------------------------------

# Run as yosys -c scripts/enable_duty.tcl -- OUT LIB..., where LIB are the Liberty views that give the kit's cells
# and SRAM macros as black boxes. The lists and the written design go to the folder OUT.

package require json

proc fail {message} {
    puts "enable_duty: FAIL $message"
    exit 1
}

if {[llength $argv] < 2} {
    fail "usage: yosys -c scripts/enable_duty.tcl -- OUT LIB..."
}
set out   [lindex $argv 0]
set libs  [lrange $argv 1 end]
set clock_gate sg13g2_slgcp_1
file mkdir $out

set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top   [dict get $design top]
set files [dict get $design files]

# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------

foreach lib $libs {
    yosys read_liberty -lib $lib
}
yosys read_slang --top $top --ignore-timing --ignore-assertions -D FUNCTIONAL {*}$files
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt_expr
yosys opt_clean

# Register names
# Each register keeps the name of the cell that drove it before opt_dff splits it by enable. The name carries
# the array index of an unpacked array, whose elements share one wire, as the routed netlist's flops do.
set flop_types {$dff $dffe $adff $adffe $sdff $sdffe $sdffce $aldff $aldffe $dffsr $dffsre $dlatch $adlatch \
                $dlatchsr $sr}
set flop_selection [lmap type $flop_types {string cat t: $type}]
set listed [yosys tee -q -s result.string select -list {*}$flop_selection]
foreach line [split $listed "\n"] {
    if {[regexp "^$top/\\\$driver\\\$(.*)$" [string trim $line] -> register]} {
        rtlil::set_attr -string $top "\$driver\$$register" duty_register $register
    }
}

# Enables
# opt_dff also turns flip-flop bits that hold their reset value into constants. Those bits go to constants.tsv,
# since a synthesis that keeps its registers still has them.
set constant_list [open $out/constants.tsv w]
puts $constant_list [join {cell position value} "\t"]
set constant_bits 0
foreach pass {1 2} {
    set log [yosys tee -s result.string opt_dff]
    set pattern {^Setting constant (\d)-bit at position (\d+) on (\S+) }
    foreach {match value position cell} [regexp -all -inline -line $pattern $log] {
        puts $constant_list [join [list $cell $position $value] "\t"]
        incr constant_bits
    }
    yosys opt_clean
}
close $constant_list

# ------------------------------------------------------------------
# Flip-flops and clock gates
# ------------------------------------------------------------------

# A dump line's signal in the form that connect takes, with no space before an index and chunks joined by commas
proc signal_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        set text [string trim [string range $text 1 end-1]]
    }
    regsub -all {\s+\[} $text {[} text
    return [join [regexp -all -inline {\S+} $text] ,]
}

proc wire_base {chunk} {
    regsub {\[\d+(:\d+)?\]$} $chunk {} chunk
    regsub {^\\} $chunk {} chunk
    return $chunk
}

set dump [yosys tee -q -s result.string dump {*}$flop_selection t:$clock_gate]
set cells {}
foreach line [split $dump "\n"] {
    set line [string trim $line]
    if {[regexp {^attribute \\(duty_register|src) "(.*)"$} $line -> key value]} {
        set pending($key) $value
    } elseif {[regexp {^cell \\?(\S+) \\?(\S+)$} $line -> type name]} {
        set cell [dict create type $type name $name register "" src ""]
        foreach key {duty_register src} {
            if {[info exists pending($key)]} {
                dict set cell [expr {$key eq "src" ? "src" : "register"}] $pending($key)
            }
        }
        array unset pending
    } elseif {[regexp {^parameter \\(\S+) (.*)$} $line -> key value]} {
        dict set cell parameter $key $value
    } elseif {[regexp {^connect \\(\S+) (.*)$} $line -> port value]} {
        dict set cell port $port [signal_name $value]
    } elseif {$line eq "end" && [info exists cell]} {
        lappend cells $cell
        unset cell
    } elseif {[regexp {^attribute } $line] || $line eq ""} {
    } else {
        fail "unparsed dump line: $line"
    }
}

# Clock gates by their gated clock
set gates {}
foreach cell $cells {
    if {[dict get $cell type] ne $clock_gate} {
        continue
    }
    set gclk [dict get $cell port GCLK]
    if {[dict exists $gates $gclk]} {
        fail "two clock gates drive $gclk"
    }
    dict set gates $gclk $cell
}

# The gates a clock passes through, innermost first, and the clock they start from
proc clock_path {signal} {
    set chain {}
    while {[dict exists $::gates $signal]} {
        set gate [dict get $::gates $signal]
        lappend chain [dict get $gate name]
        if {[llength $chain] > 8} {
            fail "clock gates in a loop at $signal"
        }
        set signal [dict get $gate port CLK]
    }
    return [list [wire_base $signal] $chain]
}

# Unpacked arrays of a source file, with their number of dimensions
proc unpacked_arrays {path} {
    if {[dict exists $::unpacked $path]} {
        return [dict get $::unpacked $path]
    }
    set arrays {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(logic|reg|bit|wire)\M} $line]
                && [regexp {(\w+)((\s*\[[^]]*\])+)\s*;\s*(//.*)?$} $line -> name dimensions]} {
            dict set arrays $name [regexp -all {\[} $dimensions]
        }
    }
    close $handle
    dict set ::unpacked $path $arrays
    return $arrays
}
set unpacked {}

# The routed netlist names the flops of an unpacked array by element and those of a packed array by bit of the
# whole vector, so a driver of packed elements joins the register of its vector.
proc register_name {cell} {
    set driver [dict get $cell register]
    if {$driver eq ""} {
        return [wire_base [lindex [split [dict get $cell port Q] ,] 0]]
    }
    regexp {^(.*\.)?([^.\[]+)((\[\d+\])*)$} $driver -> prefix base indices
    set source [lindex [split [lindex [split [dict get $cell src] |] 0] :] 0]
    if {$source eq "" || ![file isfile $source]} {
        fail "no source file for register $driver"
    }
    set arrays [unpacked_arrays $source]
    set kept [expr {[dict exists $arrays $base] ? [dict get $arrays $base] : 0}]
    set index_list [regexp -all -inline {\[\d+\]} $indices]
    if {[llength $index_list] < $kept} {
        fail "register $driver covers more than one element of the array $base of $source"
    }
    return "$prefix$base[join [lrange $index_list 0 [expr {$kept - 1}]] {}]"
}

proc reset_kind {cell} {
    set type [dict get $cell type]
    switch -glob -- $type {
        {$adff*}   { return "async [wire_base [dict get $cell port ARST]] [polarity $cell ARST_POLARITY]" }
        {$sdff*}   { return "sync [wire_base [dict get $cell port SRST]] [polarity $cell SRST_POLARITY]" }
        {$aldff*}  { return "load [wire_base [dict get $cell port ALOAD]] [polarity $cell ALOAD_POLARITY]" }
        {$dffsr*}  { return "set-reset" }
        {$dff}     -
        {$dffe}    { return "none" }
        default    { fail "flip-flop [dict get $cell name] of type $type is not a register this count knows" }
    }
}

proc source_line {cell} {
    set lines {}
    foreach place [split [dict get $cell src] |] {
        if {[regexp {^([^:]+):(\d+)} $place -> path line]} {
            lappend lines "[file tail $path]:$line"
        }
    }
    return [expr {$lines eq {} ? "-" : [join [lsort -unique $lines] ,]}]
}

proc polarity {cell key} {
    return [expr {[dict get $cell parameter $key] ? "high" : "low"}]
}

# ------------------------------------------------------------------
# Probes and lists
# ------------------------------------------------------------------

proc add_probe {name width signal} {
    yosys add -wire $name $width $::top
    yosys connect -set $name $signal
    yosys setattr -set keep 1 w:$name
    puts $::probe_list [join [list $name $width $signal] "\t"]
    return $name
}

set probe_list [open $out/probes.tsv w]
puts $probe_list [join {probe width signal} "\t"]

set gate_list [open $out/gates.tsv w]
puts $gate_list [join {gate clock chain enable_probe scan_probe} "\t"]
set gate_number 0
dict for {gclk gate} $gates {
    lassign [clock_path [dict get $gate port CLK]] root chain
    set enable_probe [add_probe duty_gate_$gate_number 1 [dict get $gate port GATE]]
    set scan_probe   [add_probe duty_scan_$gate_number 1 [dict get $gate port SCE]]
    puts $gate_list [join [list [dict get $gate name] $root [join $chain ,] $enable_probe $scan_probe] "\t"]
    incr gate_number
}
close $gate_list

set flop_list [open $out/flops.tsv w]
puts $flop_list [join {cell type register width clock clock_edge gates reset enable enable_active enable_probe \
                       value source} "\t"]
set enable_probes {}
set register_values {}
set register_widths {}
foreach cell $cells {
    set type [dict get $cell type]
    if {$type eq $clock_gate} {
        continue
    }
    if {[string match {$*latch*} $type] || $type eq {$sr}} {
        fail "latch [dict get $cell name] of type $type in the RTL"
    }
    set q [dict get $cell port Q]
    set register [register_name $cell]
    lassign [clock_path [dict get $cell port CLK]] root chain
    set edge [polarity $cell CLK_POLARITY]
    if {[dict exists $cell port EN]} {
        set enable [dict get $cell port EN]
        set active [polarity $cell EN_POLARITY]
        if {![dict exists $enable_probes $enable]} {
            dict set enable_probes $enable [add_probe duty_enable_[dict size $enable_probes] 1 $enable]
        }
        set probe [dict get $enable_probes $enable]
    } else {
        set enable "-"
        set active "-"
        set probe "-"
    }
    dict lappend register_values $register $q
    dict incr register_widths $register [dict get $cell parameter WIDTH]
    puts $flop_list [join [list [dict get $cell name] $type $register [dict get $cell parameter WIDTH] $root $edge \
                           [expr {$chain eq {} ? "-" : [join $chain ,]}] [reset_kind $cell] $enable $active $probe \
                           $q [source_line $cell]] "\t"]
}
close $flop_list

# One value probe a register, over all its cells
set value_list [open $out/values.tsv w]
puts $value_list [join {register probe} "\t"]
set value_number 0
dict for {register signals} $register_values {
    set probe [add_probe duty_value_$value_number [dict get $register_widths $register] [join $signals ,]]
    puts $value_list [join [list $register $probe] "\t"]
    incr value_number
}
close $value_list
close $probe_list

# ------------------------------------------------------------------
# Design for simulation
# ------------------------------------------------------------------

# Problems that check finds in the RTL, such as an undriven net, are counted but do not stop the run: the written
# design carries them as the RTL does, and the bench judges both alike.
set check [yosys tee -s result.string check]
set problems [expr {[regexp {Found and reported (\d+) problems} $check -> count] ? $count : 0}]
yosys write_verilog -noattr $out/pna_duty.v
puts "enable_duty: [expr {[llength $cells] - $gate_number}] flip-flop cells, [dict size $enable_probes] enable\
      probes, $gate_number clock gates, $value_number registers, $constant_bits constant bits, $problems problems\
      found by check"
