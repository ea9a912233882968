set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl

set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/sdm_lane"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sdm_lane.sdc"}]

read_db $results_dir/2_place.odb
set_kit_rules

# LAYOUT VIEW
# Every layer that the lane uses is blocked over its whole outline, since the top routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $results_dir/sdm_lane.lef

# TIMING VIEW
# The SDC leaves out its driving cells under BLOCK_VIEWS, which would else be counted into every arc of the view.
set ::env(BLOCK_VIEWS) 1
read_sdc $sdc
estimate_parasitics -placement
set view_name sdm_lane_[string tolower $corner]
write_timing_model -library_name $view_name $results_dir/$view_name.lib
