# ------------------------------------------------------------------
# zone_report.tcl  Cell density and route overflow by floorplan zone
# ------------------------------------------------------------------

proc fail {message} {
    puts "zone_report: FAIL $message"
    exit 1
}

foreach name {PNA_DEF PNA_TECH_LEF PNA_LEFS PNA_REPORTS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}

if {[catch {
    read_lef $::env(PNA_TECH_LEF)
    foreach lef $::env(PNA_LEFS) {
        read_lef $lef
    }
    read_def $::env(PNA_DEF)
} error]} {
    fail "cannot load $::env(PNA_DEF): $error"
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------
# Zones from the SRAM rows
# ------------------------------------------------------------------

# Macros with their halos, and each row's extent in y
set macros {}
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend macros [list [expr {([$box xMin] - $grow) / double($dbu)}] [expr {([$box yMin] - $grow) / double($dbu)}] \
        [expr {([$box xMax] + $grow) / double($dbu)}] [expr {([$box yMax] + $grow) / double($dbu)}]]
    set key [expr {[$box yMin]}]
    dict lappend rows $key [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[dict size $rows] != 3} {
    fail "[dict size $rows] SRAM rows found, 3 expected"
}

# Rows south to north: power, lower, upper
set bounds {}
foreach key [lsort -integer [dict keys $rows]] {
    set boxes [dict get $rows $key]
    lappend bounds [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [lindex $boxes 0 1] \
        [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [lindex $boxes 0 3]]
}
lassign $bounds power lower upper

# The power and upper rows take the core's full width with the pockets at their west ends. Between them, the
# west zone runs up to the lower row's west end, less its halo, and east of it the core is cut at the lower
# row's edges into the middle band, the lower row and the FFT band.
set halo      5.0
set west_edge [expr {[lindex $lower 0] - $halo}]
set band_low  [expr {[lindex $power 3] + $halo}]
set band_high [expr {[lindex $upper 1] - $halo}]
set zones [list \
    west      [list $core_x0 $band_low $west_edge $band_high] \
    power_row [list $core_x0 $core_y0 $core_x1 $band_low] \
    middle    [list $west_edge $band_low $core_x1 [expr {[lindex $lower 1] - $halo}]] \
    lower_row [list $west_edge [expr {[lindex $lower 1] - $halo}] $core_x1 [expr {[lindex $lower 3] + $halo}]] \
    fft_band  [list $west_edge [expr {[lindex $lower 3] + $halo}] $core_x1 $band_high] \
    upper_row [list $core_x0 $band_high $core_x1 $core_y1]]

# ------------------------------------------------------------------
# Density on tiles
# ------------------------------------------------------------------

set tile 20.0
set columns [expr {int(ceil(($core_x1 - $core_x0) / $tile))}]
set tile_rows [expr {int(ceil(($core_y1 - $core_y0) / $tile))}]

proc overlap {a0 a1 b0 b1} {
    expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

# Free area of each tile: the core less the macros and their halos
set free [dict create]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $tile_rows} {incr j} {
        set x0 [expr {$core_x0 + $i * $tile}]
        set y0 [expr {$core_y0 + $j * $tile}]
        set x1 [expr {min($x0 + $tile, $core_x1)}]
        set y1 [expr {min($y0 + $tile, $core_y1)}]
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
        foreach box $macros {
            lassign $box mx0 my0 mx1 my1
            set area [expr {$area - [overlap $x0 $x1 $mx0 $mx1] * [overlap $y0 $y1 $my0 $my1]}]
        }
        dict set free $i,$j [expr {max($area, 0.0)}]
    }
}

# Standard-cell area by tile of the cell's centre; fill and tap cells are not counted.
set used [dict create]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set i [expr {min($columns - 1, max(0, int(($cx - $core_x0) / $tile)))}]
    set j [expr {min($tile_rows - 1, max(0, int(($cy - $core_y0) / $tile)))}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $used $i,$j]} {
        set area [expr {$area + [dict get $used $i,$j]}]
    }
    dict set used $i,$j $area
    incr cells
}
if {$cells == 0} {
    fail "no standard cell in $::env(PNA_DEF)"
}

# Zone density, and the densest window of 5 x 5 tiles whose centre lies in the zone
set window 5
set table [open $::env(PNA_REPORTS)/zones.rpt w]
proc both {channel text} {
    puts $text
    puts $channel $text
}
both $table [format "%-8s %26s %12s %12s %9s %14s" zone "x0 y0 x1 y1 (um)" "cells (um2)" "free (um2)" density "densest 100 um"]
set zone_density {}
foreach {zone box} $zones {
    lassign $box zx0 zy0 zx1 zy1
    set cell_sum 0.0
    set free_sum 0.0
    set peak 0.0
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $tile_rows} {incr j} {
            set cx [expr {$core_x0 + ($i + 0.5) * $tile}]
            set cy [expr {$core_y0 + ($j + 0.5) * $tile}]
            if {$cx < $zx0 || $cx >= $zx1 || $cy < $zy0 || $cy >= $zy1} {
                continue
            }
            set cell_sum [expr {$cell_sum + ([dict exists $used $i,$j] ? [dict get $used $i,$j] : 0.0)}]
            set free_sum [expr {$free_sum + [dict get $free $i,$j]}]
            set window_cells 0.0
            set window_free 0.0
            for {set a [expr {$i - $window / 2}]} {$a <= $i + $window / 2} {incr a} {
                for {set b [expr {$j - $window / 2}]} {$b <= $j + $window / 2} {incr b} {
                    if {[dict exists $free $a,$b]} {
                        set window_free [expr {$window_free + [dict get $free $a,$b]}]
                        if {[dict exists $used $a,$b]} {
                            set window_cells [expr {$window_cells + [dict get $used $a,$b]}]
                        }
                    }
                }
            }
            if {$window_free > 0.5 * ($window * $tile) ** 2} {
                set peak [expr {max($peak, $window_cells / $window_free)}]
            }
        }
    }
    set density [expr {$free_sum > 0 ? $cell_sum / $free_sum : 0.0}]
    dict set zone_density $zone $density
    both $table [format "%-8s %26s %12.0f %12.0f %8.1f%% %13.1f%%" $zone \
        [format "%.0f %.0f %.0f %.0f" $zx0 $zy0 $zx1 $zy1] $cell_sum $free_sum [expr {100 * $density}] [expr {100 * $peak}]]
}

# Tile map, one character a tile from north to south: '#' over 80%, '+' over 65%, '-' over 40%, '.' under, ' ' macro
puts $table ""
for {set j [expr {$tile_rows - 1}]} {$j >= 0} {incr j -1} {
    set line ""
    for {set i 0} {$i < $columns} {incr i} {
        set area [dict get $free $i,$j]
        if {$area < 0.25 * $tile * $tile} {
            append line " "
            continue
        }
        set load [expr {([dict exists $used $i,$j] ? [dict get $used $i,$j] : 0.0) / $area}]
        append line [expr {$load > 0.8 ? "#" : $load > 0.65 ? "+" : $load > 0.4 ? "-" : "."}]
    }
    puts $table $line
}

# ------------------------------------------------------------------
# Route overflow by zone
# ------------------------------------------------------------------

# The route stage's layers and adjustments, so that overflow reads as it will there
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set congestion $::env(PNA_REPORTS)/zone_congestion.rpt
file delete $congestion
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion

# Each overflowing gcell of the report is counted in the zone that holds its centre.
set overflow [dict create]
foreach {zone box} $zones {
    dict set overflow $zone 0
}
dict set overflow elsewhere 0
set boxes 0
if {[file exists $congestion]} {
    set handle [open $congestion]
    set text [read $handle]
    close $handle
    foreach {match x0 y0 x1 y1} [regexp -all -inline {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        set found elsewhere
        foreach {zone box} $zones {
            lassign $box zx0 zy0 zx1 zy1
            if {$cx >= $zx0 && $cx < $zx1 && $cy >= $zy0 && $cy < $zy1} {
                set found $zone
                break
            }
        }
        dict incr overflow $found
        incr boxes
    }
}
puts $table ""
both $table "overflowing gcells by zone: [join [lmap {zone count} $overflow {string cat $zone " " $count}] {, }] ($boxes in all)"
close $table
puts "zone_report: written $::env(PNA_REPORTS)/zones.rpt"
exit 0
