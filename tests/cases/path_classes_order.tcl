# ------------------------------------------------------------------
# path_classes_order.tcl  Worst-path choice on paths of several groups
# ------------------------------------------------------------------

# Path ends stand in as commands that answer slack in seconds, in the order the timer lists its groups
source [lindex $argv 0]

proc path_method {slack method} {
    if {$method ne "slack"} {
        error "a path end here answers slack only, not $method"
    }
    return $slack
}

proc path_end {name slack} {
    interp alias {} $name {} path_method $slack
}

path_end clk_path       0.304e-9
path_end host_clk_path  0.191e-9
path_end delay_path     4.375e-9
path_end async_path    -0.012e-9

# Candidate lists, each with the name of the path that must be taken
set cases [list \
    {clk_path host_clk_path delay_path}             host_clk_path \
    {delay_path clk_path host_clk_path async_path}  async_path \
    {async_path clk_path}                           async_path \
    {clk_path}                                      clk_path \
]

set failures 0
foreach {paths expected} $cases {
    set taken [worst_path $paths]
    if {$taken ne $expected} {
        puts "path_classes_order: FAIL $taken taken from {$paths}, not $expected"
        incr failures
    } else {
        puts "path_classes_order: $taken taken from {$paths}"
    }
}
if {[worst_path {}] ne ""} {
    puts "path_classes_order: FAIL a path taken from an empty list"
    incr failures
}

if {$failures} {
    puts "path_classes_order: FAIL $failures of [expr {[llength $cases] / 2 + 1}] cases"
    exit 1
}
puts "path_classes_order: PASS [expr {[llength $cases] / 2 + 1}] cases"
