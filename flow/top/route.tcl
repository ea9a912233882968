source [file join [file dirname [file normalize [info script]]] views.tcl]
source [file join [file dirname [file normalize [info script]]] corners.tcl]

source_level_settings $flow_dir/levels/sdm_top.tcl

read_db $build_dir/3_cts.odb
set_kit_rules
define_top_scenes {SS TT FF}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SUPPLY CHECK
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $build_dir/route_grid_$net_name.rpt
}

# ROUTING LAYERS
# The lanes hold M1 to M6 over their whole outline, so the buses cross them on M7. M8 and M9 carry only the
# supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# Without -allow_congestion the stage stops here if overflow is left. No timing is repaired on these routes:
# their estimates read up to 100 ps slower than extraction on the wires over the lanes and put the lanes 20 ps
# further ahead of the top's registers than extraction does, so a hold repair here padded the lane outputs.
global_route -congestion_iterations 50 -verbose -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
read_sdc [file rootname $sdc].case_func.sdc
report_worst_slack -max -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1

# FILL
# Every row is filled before detailed routing, since decaps added after it can break spacing to wires. Each
# threshold voltage has its own fillers, because a row takes the implant of the cells beside it.
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
read_sdc [file rootname $sdc].case_func.sdc
report_worst_slack -max -digits 1
report_tns -max -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1

# LANE BALANCE
# The tree leaves a lane up to 20 ps before or after the mean of the top's registers, and the symbol valid, with
# 40 ps of the port budget for the top over 157 um, loses whatever a lane is early. A lane that is early gets up
# to two buffers in front of its clock pin, each kept only where it brings the lane nearer to the mean. The
# lanes are never clocked later on purpose: flat timing counts the port budgets from the mean of all registers,
# which the lanes dominate. Each buffer is judged by the lane's whole offset, since its slower edge also
# lengthens the tree inside the lane, and the one of three that lands nearest is kept, or none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target 0.0
set delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set mean [top_register_mean slow]
foreach lane [get_cells -filter "ref_name == sdm_lane" *] {
    set name [get_full_name $lane]
    set offset [lane_offset $name slow $mean]
    set kept {}
    foreach stage {1 2} {
        if {$offset > $target} {
            break
        }
        set pin_box [[$block findITerm $name/clk] getBBox]
        set location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
        set buffer_name ${name}_clock_balance
        insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $name/clk] -location $location \
            -buffer_name $buffer_name -net_name $buffer_name
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] \
            -filter "direction == output"]]
        set best_cell ""
        set best_offset $offset
        foreach cell $delay_cells {
            replace_cell $buffer $cell
            set trial [lane_offset $name slow $mean]
            if {abs($trial - $target) < abs($best_offset - $target)} {
                set best_cell $cell
                set best_offset $trial
            }
        }
        if {$best_cell eq ""} {
            set buffer_inst [sta::sta_to_db_inst $buffer]
            set input_net [[$buffer_inst findITerm A] getNet]
            set output_net [[$buffer_inst findITerm Y] getNet]
            odb::dbInst_destroy $buffer_inst
            [$block findITerm $name/clk] connect $input_net
            odb::dbNet_destroy $output_net
            break
        }
        replace_cell $buffer $best_cell
        lappend kept $best_cell
        set offset $best_offset
    }
    puts [format "route: %s clocked %+.1f ps from the top's registers with %s" $name $offset \
        [expr {[llength $kept] ? [join $kept ", "] : "no buffer"}]]
}

# REPAIR ON EXTRACTED WIRES
# Setup in the functional mode, hold with the test inputs free, as after the clock tree. The setup pass keeps
# every buffer, because it runs with the scan paths cut by case analysis and would take out the hold buffers on
# them. The setup margin covers sign-off, which reads the symbol valid 10 ps later than this extraction. The
# hold margin is small, because the repair also pads ends that meet it narrowly: at 5 ps that took 40 ps of
# setup from the decision outputs. An electrical repair is left out: here it buffers some 2,800 nets over the
# lanes against crosstalk, which no limit asks for, and costs nearly 80 ps of setup.
remove_fillers
global_route -start_incremental
read_sdc [file rootname $sdc].case_func.sdc
repair_timing -setup -setup_margin 15 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
if {$top_flat_input_hold} {
    set mean [top_register_mean fast]
    set_inputs_from_lane_mean [lmap lane [get_cells -filter "ref_name == sdm_lane" *] {
        lane_offset [get_full_name $lane] fast $mean}] $top_flat_hold_margin
}
repair_timing -hold -hold_margin 2
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE OF THE REPAIRS
# The router writes its report only with violations left, and then the stage stops.
set drc_report $build_dir/route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "route: violations left after detailed routing, see $drc_report"
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this only reports.
check_antennas -report_file $build_dir/route_antennas.rpt

# SAVE
write_db $build_dir/4_route.odb

# TIMING ON THE REPAIRED ROUTES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_worst_slack -min -digits 1
report_tns -min -digits 1
read_sdc [file rootname $sdc].case_func.sdc
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
