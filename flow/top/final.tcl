source [file join [file dirname [file normalize [info script]]] views.tcl]
source [file join [file dirname [file normalize [info script]]] corners.tcl]

read_db $build_dir/4_route.odb
set_kit_rules
define_top_scenes {SS TT FF}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SAVE
# The DEF and the netlist are written before extraction, which drops the router's patches.
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# TIMING PER CORNER
# Setup and hold in the functional mode, and hold once more with the test inputs free, which adds the scan
# paths.
set report [open $build_dir/final_timing.rpt w]
read_sdc [file rootname $sdc].case_func.sdc
foreach {label side case} {setup max func hold min func "hold, test free" min free} {
    if {$case eq "free"} {
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    foreach scene {slow typical fast} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
        set line [format "%-8s %-15s worst %7s ps at %s" $scene $label [sta::format_time [$path slack] 1] \
            [get_full_name [$path pin]]]
        puts $line
        puts $report $line
    }
}
read_sdc [file rootname $sdc].case_func.sdc

# CLOCK TREE
report_clock_balance {slow typical fast} $report
set largest_slew 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set largest_slew [expr {max($largest_slew, [get_property $pin slew_max])}]
}
set line [format "clock pins: largest slew %.1f ps over all corners" $largest_slew]
puts $line
puts $report $line
close $report

# REPORTS
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $build_dir/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $build_dir/final_paths.rpt
