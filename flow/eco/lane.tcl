set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/lane/timing.tcl

set results_dir $::env(RESULTS_DIR)
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sdm_lane.sdc"}]
set start_dir $::env(ECO_START)
set eco_edits $::env(ECO_EDITS)

read_db $start_dir/4_route.odb
set_kit_rules
define_lane_scenes {SS FF}
set ::clock_tree_built 1
read_lane_sdc $sdc
set_propagated_clock [all_clocks]

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# RESERVES
# Worst setup and hold at SS and FF into the registers that the changes feed: the decision valid of stage 9, the
# LLR registers of stage 12 and every register input that the edit rewires or adds. Scan and clock pins are left
# out.
proc data_pins {insts} {
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $pins
}

proc port_registers {ports} {
    set insts {}
    foreach cell [get_fanin -to $ports -flat -only_cells -startpoints_only] {
        lappend insts [sta::sta_to_db_inst $cell]
    }
    return $insts
}

proc edit_registers {} {
    global eco_connect eco_registers
    set block [ord::get_db_block]
    set insts {}
    foreach entry [concat $eco_connect $eco_registers] {
        set inst [$block findInst [lindex $entry 0]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential] && $inst ni $insts} {
            lappend insts $inst
        }
    }
    return $insts
}

proc report_reserves {label channel} {
    set groups [list \
        "stage 9 valid" [data_pins [port_registers [get_ports dec_valid]]] \
        "stage 12 LLR" [data_pins [port_registers [get_ports llr*]]] \
        "edited" [data_pins [edit_registers]]]
    foreach {group pins} $groups {
        if {[llength $pins] == 0} {
            set line [format "%-6s %-13s no register" $label $group]
            puts $line
            puts $channel $line
            continue
        }
        foreach {scene side} {slow max fast max slow min fast min} {
            set path [lindex [find_timing_paths -to $pins -path_delay $side -scenes $scene -group_path_count 1] 0]
            if {$path eq ""} {
                error "eco: no $side path into $group in $scene"
            }
            set line [format "%-6s %-13s %-4s %-5s %7s ps  %s -> %s" $label $group $scene \
                [expr {$side eq "max" ? "setup" : "hold"}] [sta::format_time [$path slack] 1] \
                [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
            puts $line
            puts $channel $line
        }
    }
}

# The reserves before the change are timed on the start's final extraction.
set report [open $results_dir/eco.rpt w]
source $eco_edits
read_spef $start_dir/final.spef
report_reserves before $report

# EDITS
global_route -start_incremental
source $flow_dir/eco/apply.tcl
global_route -end_incremental
estimate_parasitics -global_routing

# REPAIR
# Only the new cells and the nets whose pins changed may be repaired. Every other cell and net is dont_touch for
# the repair, and every start cell stays locked, so the repair cannot reach the frozen layout.
set block [ord::get_db_block]
set changed [eco_changed_nets $eco_start_nets]
set touchable {}
foreach name $changed {
    dict set touchable $name 1
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touchable [$net getName]]} {
        $net setDoNotTouch 1
    }
}
dict for {name status} $eco_old_status {
    [$block findInst $name] setDoNotTouch 1
}
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
}

# The margins are the route stage's. Pin swaps and rebuilt cones are left out, so that the copied logic keeps the
# structure that synthesis gave it: on a trial edit they cost 24 more cells for 2 ps.
global_route -start_incremental
eco_lock $eco_old_status
repair_design
repair_timing -setup_margin 5 -hold_margin 10 -skip_cell_moves -skip_gate_cloning -skip_pin_swap
eco_unlock $eco_old_status

# Repair buffers take the eco prefix, which every new cell of the revision carries.
set repair_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        incr repair_count
        $inst rename ${eco_prefix}repair_$repair_count
    } elseif {[dict exists $eco_old_status $name] && [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
        error "eco: start cell $name was resized"
    }
}
puts "eco: repair added $repair_count buffers"
puts $report "repair: $repair_count buffers added"

eco_lock $eco_old_status
detailed_placement
eco_unlock $eco_old_status
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
dict for {name status} $eco_old_status {
    [$block findInst $name] setDoNotTouch 0
}

# FILL
# Fill and decap cells go back before detailed routing, because decaps added after it can break spacing to wires.
# The gaps are filled as the route stage fills them, with fillers of the neighbours' threshold voltage.
set eco_new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $eco_old_status [$inst getName]] && ![eco_is_physical $inst]} {
        lappend eco_new_insts $inst
    }
}
set returned [eco_return_fill $eco_fill $eco_new_insts]
puts "eco: [expr {[llength $eco_fill] - $returned}] of [llength $eco_fill] fill and decap cells removed"
puts $report "fill: [expr {[llength $eco_fill] - $returned}] of [llength $eco_fill] fill and decap cells removed"
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement -prefix ${eco_prefix}FILLER_ $fillers
global_connect
check_placement -verbose

# ROUTING
# Nets whose pins changed or moved lose their wires and are routed anew. Nets left without pins go.
set rerouted 0
foreach name [eco_changed_nets $eco_start_nets] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt
puts "eco: $rerouted nets to route"
puts $report "routing: $rerouted nets routed anew"

set drc_report $results_dir/eco_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "eco: violations left after detailed routing, see $drc_report"
}
check_antennas -report_file $results_dir/eco_antennas.rpt

# SAVE
write_db $results_dir/4_route.odb

# REPORTS
puts $report "cells: [llength $eco_remove] removed, [llength $eco_new_insts] added with repair,\
    [llength $eco_new_registers] of them registers"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco.spef
read_spef $results_dir/eco.spef
report_reserves after $report
close $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
