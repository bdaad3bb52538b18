# ------------------------------------------------------------------
# decap_fill.tcl  Routed layout with its fill changed to decap
# ------------------------------------------------------------------

read_db $::env(PNA_DB)
set block [ord::get_db_block]

# Plain fill out
set removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

# Decap first, plain fill in the gaps left
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap)_} $master]} {
        dict incr counts $master
    }
}
puts "decap_fill: $removed fill cells removed, placed [join [lmap {master count} $counts {list $master $count}] {, }]"

write_def $::env(PNA_DECAP_DEF)
