source [file join [file dirname [file normalize [info script]]] views.tcl]
source [file join [file dirname [file normalize [info script]]] corners.tcl]

source_level_settings $flow_dir/levels/sdm_top.tcl

read_db $build_dir/place.odb
set_kit_rules
define_top_scenes {SS TT FF}
read_sdc $sdc

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# CLOCK TREE
# The lane pins are sinks with the insertion delay of their timing view, so the tree clocks the top's registers
# about that much after the lane pins. The SRAM clock pins are taken as sinks of the register tree. Skew is
# bounded because the builder would otherwise spend it on timing, and the slew aim is the 60 ps that sign-off
# allows at clock pins.
clock_tree_synthesis -max_skew 20 -max_slew 60
report_cts -out_file $build_dir/cts.rpt

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE CHECKS
# An SRAM or a lane on a branch of its own is clocked far from the top's registers, which costs hold buffers
# on every path between them. Stop here if that happens. The limit allows for the lanes, which these estimates
# put about 20 ps earlier than extraction does.
set report [open $build_dir/cts_tree.rpt w]
set offsets [report_clock_balance {slow fast} $report]
close $report
set balance_limit 40.0
foreach {scene sink offset} $offsets {
    if {abs($offset) > $balance_limit} {
        error [format "cts: %s is clocked %+.1f ps from the top's registers (%s)" $sink $offset $scene]
    }
}

# SETUP REPAIR
# Setup is repaired in the functional mode, with the test inputs held low. No buffer is taken out, or the
# repeaters that placement gave the scan wires would go with them.
read_sdc [file rootname $sdc].case_func.sdc
repair_timing -setup -setup_margin 5 -skip_buffer_removal

# HOLD REPAIR
# The test inputs are freed again, so that the scan paths get their hold buffers too. Hold is worst at FF
# for most paths and at TT for the symbol inputs, so both scenes count.
unset_case_analysis [get_ports {scan_en test_mode}]

if {$top_flat_input_hold} {
    set lane_offsets {}
    foreach {scene sink offset} $offsets {
        if {$scene eq "fast" && [string match u_lane* $sink]} {
            lappend lane_offsets $offset
        }
    }
    set_inputs_from_lane_mean $lane_offsets $top_flat_hold_margin
}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# SAVE
write_db $build_dir/3_cts.odb

# REPORTS
# Skew counts the lanes' own insertion, without which every lane pin reads 200 ps early.
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -include_internal_latency -digits 1
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
read_sdc [file rootname $sdc].case_func.sdc
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $build_dir/cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $build_dir/cts_paths.rpt
