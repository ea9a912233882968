set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source_level_settings $flow_dir/levels/sdm_lane.tcl

set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/sdm_lane"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sdm_lane.sdc"}]

read_db $results_dir/1_floorplan.odb
set_kit_rules
read_sdc $sdc

# ROUTING LAYERS
# Signals start on M2, as on the platform, because M1 holds the cells' pins and rails.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $lane_layer_adjustment

# FIRST PLACEMENT
# The lane is bound by the crossbar's wires, so cells are spread to a density above the utilization.
set density $lane_place_density
global_placement -density $density

# SCAN CHAINS
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
}
scan_stitch_chains [scan_flops] $scan_in $scan_out

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# SAVE
write_db $results_dir/2_place.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# WORST PATH PER STAGE
# Every stage bank has its own clock gate, so the registers are grouped by the cell that drives their clock pin:
# a gate named by the RTL (g_stage[n] for stage n) or the clock port itself for stage 1 and the valids. The SRAMs
# capture stage 2.
proc data_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK clk SE SI}} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    return $pins
}
proc report_worst {name pins channel} {
    set path_end [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    if {$path_end eq ""} {
        set line "$name: no constrained path"
    } else {
        set line [format "%-32s %8s ps  %s -> %s" $name [sta::format_time [$path_end slack] 1] \
            [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
    puts $line
    puts $channel $line
}

set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm clk]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set group clk
    foreach driver [[$clock_pin getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            set group [[$driver getInst] getName]
        }
    }
    if {[[$inst getMaster] isBlock]} {
        set group "SRAM inputs"
    }
    dict lappend groups $group {*}[data_pins $inst]
}
dict lappend groups outputs {*}[all_outputs]

set stage_report [open $results_dir/place_stages.rpt w]
dict for {group pins} $groups {
    report_worst $group $pins $stage_report
}

# The decision valid keeps a reserve for the threshold compare of the second ECO. Its register has no gate of
# its own, so it is shown apart. Stage 12 keeps the other reserve and has its own group.
foreach cell [get_fanin -to [get_ports dec_valid] -flat -only_cells -startpoints_only] {
    report_worst "register of dec_valid" [data_pins [sta::sta_to_db_inst $cell]] $stage_report
}
close $stage_report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $results_dir/place_paths.rpt

# CONGESTION
# Global routing here only estimates overflow, and nothing of it is saved.
global_route -allow_congestion -verbose -congestion_report_file $results_dir/place_congestion.rpt
