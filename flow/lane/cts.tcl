set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/lane/timing.tcl

set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/sdm_lane"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sdm_lane.sdc"}]

read_db $results_dir/2_place.odb
set_kit_rules
define_lane_scenes {SS FF}
read_lane_sdc $sdc

set_routing_layers -signal M2-M6 -clock M4-M6

# SCAN OUTPUTS
# scan_out must read 0 in functional mode, as at the top's pins, so the last net of each chain passes an AND with
# the buffered scan enable on its way to the port buffer.
set block [ord::get_db_block]
set enable_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set enable_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$enable_net eq ""} {
    error "cts: scan_en has no port buffer"
}
set and_cell [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gated 0
foreach term [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$term getName] -> chain]} {
        continue
    }
    set port_buffer ""
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        error "cts: [$term getName] has no port buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    set chain_net [$buffer_input getNet]
    set gate [odb::dbInst_create $block $and_cell scan_out_gate_$chain]
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    $buffer_input disconnect
    $buffer_input connect $gated_net
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated_net
    $gate setLocation {*}[$port_buffer getLocation]
    $gate setPlacementStatus PLACED
    incr gated
}
if {$gated != [llength [get_ports scan_out*]]} {
    error "cts: gated $gated of [llength [get_ports scan_out*]] scan outputs"
}
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# The tree builder takes the SRAM clock pins as sinks of the register tree, so they need no tree of their own.
# The skew limit covers the reserve that the builder keeps for routing.
clock_tree_synthesis -max_skew 20 -max_slew 60
report_cts -out_file $results_dir/cts.rpt

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_lane_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK CHECK
# A tree builder that puts the SRAMs on a macro tree of their own clocks them well before the registers, which
# costs hold buffers on every SRAM output. The stage stops if an SRAM is clocked that far from the register mean.
set sram_limit 30.0
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [get_pins [$inst getName]/clk]
    }
}
if {[llength $sram_pins] != 2} {
    error "cts: found [llength $sram_pins] SRAM clock pins, not 2"
}
foreach scene {slow fast} {
    set mean [mean_clock_arrival clk $scene]
    foreach pin $sram_pins {
        set arrival [pin_clock_arrival $pin $scene]
        puts [format "cts: %s clock at %.1f ps, registers at %.1f ps (%s)" [get_full_name $pin] $arrival $mean $scene]
        if {abs($arrival - $mean) > $sram_limit} {
            error "cts: [get_full_name $pin] is clocked over $sram_limit ps away from the mean of the registers"
        }
    }
}

# REPAIR
# The hold margin covers the 4 to 6 ps by which hold inside the lane reads worse in flat timing at the top.
repair_timing -setup_margin 5 -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# SAVE
write_db $results_dir/3_cts.odb

# REPORTS
set report [open $results_dir/cts_tree.rpt w]
foreach scene {slow fast} {
    set latencies {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        lappend latencies [pin_clock_arrival $pin $scene]
    }
    set latencies [lsort -real $latencies]
    set line [format "%-5s sinks %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $scene \
        [llength $latencies] [lindex $latencies 0] [lindex $latencies end] [mean_clock_arrival clk $scene] \
        [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    puts $line
    puts $report $line
}
close $report
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $results_dir/cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> $results_dir/cts_paths.rpt
