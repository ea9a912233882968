set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source_level_settings $flow_dir/levels/sdm_lane.tcl

read_db $::env(DATABASE)
set_kit_rules

# GLOBAL ROUTE
# As at placement and routing, so that the map shows the tiles that the route stage meets.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $lane_layer_adjustment
global_route -allow_congestion

# TILE USAGE
# Each global-route tile with the tracks used and available on M2 to M6 together, then the macros' outlines.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
set layers {}
foreach name {M2 M3 M4 M5 M6} {
    lappend layers [[$block getTech] findLayer $name]
}
set out [open $::env(MAP) w]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set usage 0
        set capacity 0
        foreach layer $layers {
            incr usage [expr {int([$grid getUsage $layer $i $j])}]
            incr capacity [expr {int([$grid getCapacity $layer $i $j])}]
        }
        puts $out [format "tile %.3f %.3f %.3f %.3f %d %d" \
            [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
            [expr {[lindex $xs [expr {$i + 1}]] / double($dbu)}] [expr {[lindex $ys [expr {$j + 1}]] / double($dbu)}] \
            $usage $capacity]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $out
