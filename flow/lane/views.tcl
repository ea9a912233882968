set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl

set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/sdm_lane"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sdm_lane.sdc"}]
set views_dir $results_dir/views
file mkdir $views_dir

read_db $results_dir/5_final.odb
set_kit_rules

# LAYOUT VIEW
# Every layer that the lane uses is blocked over its whole outline, since the top routes over it on M7 only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/sdm_lane.lef
}

# TIMING VIEW
# One corner a session, or the fast view would take the slow clock-to-output. The SDC leaves out its driving
# cells under BLOCK_VIEWS, which would else be counted into every arc of the view.
set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/final.spef
set view_name sdm_lane_[string tolower $corner]
write_timing_model -library_name $view_name $views_dir/$view_name.lib
report_clock_latency -digits 1
