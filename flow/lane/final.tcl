set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/lane/timing.tcl

set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/sdm_lane"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sdm_lane.sdc"}]

read_db $results_dir/4_route.odb
set_kit_rules
define_lane_scenes {SS TT FF}
set ::clock_tree_built 1
read_lane_sdc $sdc
set_propagated_clock [all_clocks]

# SAVE
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $results_dir/5_final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

# TIMING PER CORNER
set report [open $results_dir/final_timing.rpt w]
foreach scene {slow typical fast} {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] 0]
        set line [format "%-8s %-5s worst %7s ps at %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
            [sta::format_time [$path slack] 1] [get_full_name [$path pin]]]
        puts $line
        puts $report $line
    }
}

# CLOCK TREE
# Registers on functional port paths are held against the mean arrival at every corner, and the clock pins' slew
# against the typical limit. The slew is the worst of all corners, which bounds the typical one.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] $pin
}
set functional_inputs [get_ports -filter "direction == input" {sym_* tbl_* scale* rst_n spare_in*}]
set functional_outputs [get_ports {dec_* llr* err_*}]
set port_clock_pins {}
foreach cell [concat \
        [get_fanout -from $functional_inputs -endpoints_only -only_cells -flat] \
        [get_fanin -to $functional_outputs -startpoints_only -only_cells -flat]] {
    foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $register_pins [get_full_name $pin]]} {
            dict set port_clock_pins [get_full_name $pin] $pin
        }
    }
}
foreach scene {slow typical fast} {
    set mean [mean_clock_arrival clk $scene]
    set latencies {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        lappend latencies [pin_clock_arrival $pin $scene]
    }
    set latencies [lsort -real $latencies]
    set port_offset 0.0
    set port_worst none
    dict for {name pin} $port_clock_pins {
        set offset [expr {abs([pin_clock_arrival $pin $scene] - $mean)}]
        if {$offset > $port_offset} {
            set port_offset $offset
            set port_worst $name
        }
    }
    set line [format "%-8s insertion %.1f to %.1f ps, mean %.1f ps, %d port registers within %.1f ps of it (%s)" \
        $scene [lindex $latencies 0] [lindex $latencies end] $mean [dict size $port_clock_pins] $port_offset $port_worst]
    puts $line
    puts $report $line
}
set largest_slew 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set largest_slew [expr {max($largest_slew, [get_property $pin slew_max])}]
}
set line [format "clock pins: largest slew %.1f ps" $largest_slew]
puts $line
puts $report $line
close $report

report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $results_dir/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $results_dir/final_paths.rpt
