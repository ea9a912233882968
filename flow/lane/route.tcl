set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/lane/timing.tcl
source_level_settings $flow_dir/levels/sdm_lane.tcl

set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/sdm_lane"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sdm_lane.sdc"}]

read_db $results_dir/3_cts.odb
set_kit_rules
define_lane_scenes {SS FF}
set ::clock_tree_built 1
read_lane_sdc $sdc
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# Signals and clocks stay on M2 to M6, which also carries the supply, because the top routes over the lane on M7.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $lane_layer_adjustment

# GLOBAL ROUTE
# Without -allow_congestion the stage stops here if overflow is left.
global_route -congestion_iterations 50 -verbose -congestion_report_file $results_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup_margin 5 -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this only reports.
check_antennas -report_file $results_dir/route_antennas.rpt

# FILL
# Fillers and decaps go in before detailed routing, because decaps added after it can break spacing to wires.
# Gaps beside LVT and SLVT cells need fillers of the same threshold voltage.
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router's report stays empty when no violation is left. Otherwise the stage stops.
set drc_report $results_dir/route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "route: violations left after detailed routing, see $drc_report"
}
check_antennas -report_file $results_dir/route_antennas.rpt

# SAVE
write_db $results_dir/4_route.odb
