set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

set build_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/sdm_top"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sdm_top.sdc"}]

# LANE VIEWS
# The abstract and the timing view of the corner in use come from the lane's own run.
set lane_lef [expr {[info exists ::env(LANE_LEF)] ? $::env(LANE_LEF) : "build/sdm_lane/sdm_lane.lef"}]
if {[info exists ::env(LANE_LIB)]} {
    set lane_lib $::env(LANE_LIB)
} else {
    set lane_lib [lsearch -all -inline -nocase [glob -nocomplain build/sdm_lane/sdm_lane_*.lib] "*_${corner}.lib"]
    if {[llength $lane_lib] != 1} {
        error "views: expected one timing view of sdm_lane for corner $corner, found [llength $lane_lib]"
    }
}
read_lef $lane_lef
read_liberty $lane_lib
