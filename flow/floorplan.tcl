# ------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM rows, blockages and pins of pna
# ------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Utilization counts standard cells as scan flops, before the clock tree and repair, plus the SRAMs.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Outline of release 4.0 as {die width, die height} in um, fixed before the first layout: 3:2 on the site and row
# grid, with release 3.0's synthesized cells with scan flops and its SRAMs at 65% of the core. While it is empty the
# outline is derived from the synthesis at that utilization, and never more than the goal die.
set fixed_die {1669.20 1112.80}

set goal_die_area 1857500.0
set aspect        1.5
set utilization   0.65
set core_x        15.36
set core_y        15.12
set site_width    0.48
set row_height    3.78

if {[llength $fixed_die] == 2} {
    lassign $fixed_die die_width die_height
    set outline fixed
} else {
    # Die height h from (aspect h - 2 core_x)(h - 2 core_y) = needed core area
    set needed [expr {($cell_area + $macro_area) / $utilization}]
    set a $aspect
    set b [expr {-(2.0 * $core_x + 2.0 * $aspect * $core_y)}]
    set c [expr {4.0 * $core_x * $core_y - $needed}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set outline derived
    if {$aspect * $die_height * $die_height > $goal_die_area} {
        set die_height [expr {sqrt($goal_die_area / $aspect)}]
        set outline goal
    }
    set die_height [expr {floor($die_height * 100.0) / 100.0}]
    set die_width  [expr {floor($aspect * $die_height * 100.0) / 100.0}]
}

# The core starts on the site and row grid, and the top and east margins take what the grid leaves.
set core_width  [expr {floor(($die_width - 2.0 * $core_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2.0 * $core_y) / $row_height + 1e-6) * $row_height}]
puts [format "floorplan: %s outline, fixed_die {%.2f %.2f}, die area %.0f um2 of the goal's %.0f" \
    $outline $die_width $die_height [expr {$die_width * $die_height}] $goal_die_area]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------

# Row: wrappers west to east, bottom in um from the core's bottom edge (top: flush with the core's top edge),
# orientation, gaps between neighbours, east end gap, and whether the gaps are kept free of cells.
# The SRAM layouts draw Metal1 to Metal3 and the n-well within 0.06 um of their edges, so abutted or nearly abutted
# macros stand 10 um apart, which their halos close to cells. Every row is flush with the core's east edge.
# The FFT works between the upper row's pins, facing south, and the lower row's, facing north. The lower row's
# channel carries the nets between the FFT and the power accumulator; its west end stays open.
set sram_rows {
    upper {{window bank0 twiddle bank1} top    R0 {10 10 10} 0 0}
    lower {{bank2 bank3}                650.16 MX {60}       0 1}
    power {{power0 power1}              0      MX {10}       0 0}
}

proc find_sram {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]] \
                && [regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] SRAMs found for $wrapper"
    }
    return [lindex $found 0]
}

set halo 5.0
set macro_height 118.78
dict for {row entry} $sram_rows {
    lassign $entry wrappers row_y orient gaps end_gap keep_free
    set insts  [lmap wrapper $wrappers {find_sram $wrapper}]
    set widths [lmap inst $insts {expr {[[$inst getMaster] getWidth] / double($dbu)}}]
    if {[llength $gaps] != [llength $insts] - 1} {
        error "floorplan: the $row row has [llength $insts] SRAMs and [llength $gaps] gaps"
    }
    set needed [expr {[tcl::mathop::+ {*}$widths] + [tcl::mathop::+ 0 {*}$gaps] + $end_gap}]
    puts [format "floorplan: the %s row is %.2f um long, %.2f um west of it" $row $needed [expr {$core_width - $needed}]]
    if {$needed > $core_width} {
        error [format "floorplan: the %s row is %.2f um wider than the core" $row [expr {$needed - $core_width}]]
    }
    if {$row_y eq "top"} {
        set y [expr {floor(($core_height - $macro_height) / $row_height) * $row_height}]
    } else {
        set y [expr {round($row_y / $row_height) * $row_height}]
    }
    set bottom [expr {$core_y + $y}]

    # East to west from the end gap, each macro on the site grid
    set east  [expr {$core_width - $end_gap}]
    set edges {}
    foreach inst [lreverse $insts] width [lreverse $widths] gap [lreverse [concat 0 $gaps]] {
        set left [expr {floor(($east - $width) / $site_width + 1e-6) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $left}] $bottom] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set keep_out [expr {int($halo * $dbu)}]
        odb::dbBox_create $inst $keep_out $keep_out $keep_out $keep_out
        puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] [expr {$core_x + $left}] $bottom $orient]
        lappend edges [list [expr {$core_x + $left}] [expr {$core_x + $left + $width}]]
        set east [expr {$left - $gap}]
    }

    # The channels and the east end gap stay free of cells, because north-south signals cross the row there.
    if {$keep_free} {
        set top [expr {$bottom + $macro_height}]
        set spans {}
        set edges [lsort -real -index 0 $edges]
        for {set i 1} {$i < [llength $edges]} {incr i} {
            lappend spans [lindex $edges [expr {$i - 1}] 1] [lindex $edges $i 0]
        }
        if {$end_gap > 0} {
            lappend spans [lindex $edges end 1] [expr {$core_x + $core_width}]
        }
        foreach {west east} $spans {
            set blockage [odb::dbBlockage_create $block [expr {int($west * $dbu)}] [expr {int($bottom * $dbu)}] \
                [expr {int($east * $dbu)}] [expr {int($top * $dbu)}]]
            $blockage setSoft
        }
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The middle band lies between the power row and the lower row, less their halos, and the power row's west end
# bounds the test ports.
set power_box   [[find_sram power0] getBBox]
set lower_box   [[find_sram bank2] getBBox]
set west_zone   [expr {[$power_box xMin] / double($dbu) - $halo - $core_x}]
set middle_low  [expr {[$power_box yMax] / double($dbu) + $halo}]
set middle_high [expr {[$lower_box yMin] / double($dbu) - $halo}]
set centre_y    [expr {$die_height / 2.0}]

# Ingress, clk and rst_n at the correlator's height on the west edge
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$centre_y - 60.0}] [expr {$centre_y + 60.0}]] \
    -pin_names {clk rst_n s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}

# Readout in bus order on the east edge, spread evenly over the middle band from south to north: host clock and
# reset, markers, the stream's controls, then the data from bit 0 to bit 63
set east_pins {host_clk host_rst_n trig_burst_start trig_burst_end trig_holdover
               m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend east_pins "m_axis_tdata\[$bit\]"
}
set track 0.42
set pitch [expr {floor(($middle_high - $middle_low) / [llength $east_pins] / $track) * $track}]
set first [expr {ceil(($middle_low + $pitch / 2.0) / $track)}]
set steps [expr {round($pitch / $track)}]
foreach pin $east_pins {
    place_pin -pin_name $pin -layer Metal3 -location [list [expr {$die_width - 0.36}] [expr {$first * $track}]] \
        -pin_size {0.72 0.20}
    set first [expr {$first + $steps}]
}

# Test ports on the south edge under the west zone
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $core_x [expr {$core_x + $west_zone}]] \
    -pin_names {scan_en test_mode scan_in* scan_out*}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------
# Scan flops and power grid
# ------------------------------------------------------------------

scan_swap
source flow/pdn.tcl

write_db  $::env(PNA_BUILD)/floorplan.odb
write_def $::env(PNA_BUILD)/floorplan.def
