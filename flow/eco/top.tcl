source [file join [file dirname [file normalize [info script]]] top_lanes.tcl]
source [file join $flow_dir top corners.tcl]

set_kit_rules
define_top_scenes {SS TT FF}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set dbu [$block getDbUnitsPerMicron]
set case_func [file rootname $sdc].case_func.sdc

# CHANGED ENDS
# Worst setup at SS and hold at FF in the functional mode at the pins that the edit feeds: the lanes' spare
# inputs, the data pins of the new registers and the pins of start cells that the edit connects anew.
proc report_changed_ends {label pins channel} {
    foreach {side scene} {max slow min fast} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to $pins -sort_by_slack] 0]
        if {$path eq ""} {
            error "top: no $side path into the changed ends in $scene"
        }
        set line [format "%-6s %-5s %-4s %7s ps  %s -> %s" $label [expr {$side eq "max" ? "setup" : "hold"}] $scene \
            [sta::format_time [$path slack] 1] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        puts $line
        puts $channel $line
    }
}

proc changed_ends {edits} {
    source $edits
    set pins [get_pins -quiet {u_lane*/spare_in[*]}]
    foreach connection $eco_connect {
        lassign $connection name pin
        if {![string match u_lane* $name]} {
            lappend pins {*}[get_pins -quiet [[[ord::get_db_block] findInst $name] getName]/$pin]
        }
    }
    foreach register $eco_registers {
        set inst [[ord::get_db_block] findInst [lindex $register 0]]
        if {$inst ne "NULL"} {
            lappend pins {*}[get_pins -quiet [$inst getName]/D]
        }
    }
    return $pins
}

set report [open $build_dir/eco.rpt w]
read_spef $start_dir/final.spef
read_sdc $case_func
report_changed_ends before [changed_ends $::env(ECO_EDITS)] $report
unset_case_analysis [get_ports {scan_en test_mode}]

# EDITS
# The lanes' spare inputs are held out of the edit and joined by the trunks below. Their four pins lie 300 um
# apart down the die, and would pull the new cells that drive them out of the strip. Their tie cells go with the
# edit, so the pins are taken off the ties first.
source $::env(ECO_EDITS)
set lane_joins {}
set strip_connect {}
foreach connection $eco_connect {
    lassign $connection name pin net_name
    set lane [lsearch -exact [lmap lane $lanes {$lane getName}] $name]
    if {$lane >= 0 && [regexp {^spare_in\[(\d+)\]$} $pin -> bit]} {
        if {[dict exists $lane_joins $bit] && [dict get $lane_joins $bit] ne $net_name} {
            error "top: the lanes' spare_in\[$bit\] are given different nets"
        }
        dict set lane_joins $bit $net_name
        [[$block findInst $name] findITerm $pin] disconnect
    } else {
        lappend strip_connect $connection
    }
}

# The hclk tree has one leaf that clocks registers, and its other nets feed clock gates alone, so the edit's
# limit of three new registers a leaf cannot place the twelve threshold flops. Each new hclk register is clocked
# by name from that leaf, the hclk net with the most register clock pins.
set host_leaf ""
set host_sinks 0
foreach net [$block getNets] {
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
                && ![string match ICG* [$master getName]]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] > $host_sinks} {
        set pin [get_pins [[[lindex $sinks 0] getInst] getName]/CLK]
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] hclk] >= 0} {
            set host_leaf [$net getName]
            set host_sinks [llength $sinks]
        }
    }
}
puts "top: new hclk registers go on $host_leaf, which clocks $host_sinks registers"

set registers {}
foreach register $eco_registers {
    lassign $register name master pins clock_like
    set model [$block findInst $clock_like]
    set clocks [lmap clock [get_property [get_pins [$model getName]/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        error "top: $clock_like, the clock model of $name, is clocked by {$clocks}"
    }
    if {$clocks eq "hclk"} {
        lappend pins CLK $host_leaf
    }
    lappend registers [list $name $master $pins $clock_like]
}
set eco_registers $registers

set eco_edits $build_dir/edits_strip.tcl
set channel [open $eco_edits w]
foreach name {eco_prefix eco_remove eco_nets eco_cells eco_registers eco_ties} {
    puts $channel [list set $name [set $name]]
}
puts $channel [list set eco_connect $strip_connect]
close $channel

global_route -start_incremental
source [file join $flow_dir eco apply.tcl]

# LANE THRESHOLD TRUNKS
# Each bit of spare_in[13:0] reaches the four lanes over M7 runs straight along the column of the lanes' pins, as
# the scale and the symbol valid do. A trunk buffer in the channel between lanes 0 and 1 drives lanes 0 and 1 and
# a repeater in the channel between lanes 1 and 2, which drives lanes 2 and 3, so that no run is longer than about
# 105 um. One cell driving all four pins left lane 3 with edges of 325 ps at SS in sign-off, over the 319 ps
# limit. Bits 12 (load strobe) and 13 (clear) are clk paths into the lanes' threshold registers, bits 11 to 0 are
# crossings from hclk. The edit's cell that drives a trunk from the strip, 240 um away, takes its largest size up
# to x8. The trunks and repeaters are placed from the pins found here, legalized, locked and kept from repair.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "top: [$net getName] has no driver"
}

proc place_at_pin {inst pin_box y} {
    $inst setLocation [expr {[$pin_box xCenter] - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}

set lane_names [lsort -dictionary [lmap inst $lanes {$inst getName}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {[[[$block findInst [lindex $lane_names 1]] getBBox] yMax] + 2 * $row_height}]
set repeater_y [expr {[[[$block findInst [lindex $lane_names 2]] getBBox] yMax] + 2 * $row_height}]
set trunks {}
foreach bit [lsort -integer [dict keys $lane_joins]] {
    set name ${eco_prefix}[expr {$bit == 12 ? "threshold_load" : $bit == 13 ? "threshold_clear" : "threshold_$bit"}]
    set net [eco_find_net [dict get $lane_joins $bit]]
    set driver [driver_of $net]
    if {[dict exists $eco_old_status [$driver getName]]} {
        error "top: spare_in\[$bit\] is driven by the start cell [$driver getName]"
    }
    set trunk [odb::dbInst_create $block [eco_find_master BUFx12f_ASAP7_75t_SL] ${name}_trunk]
    [$trunk findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_lanes]
    [$trunk findITerm Y] connect $net
    set repeater [odb::dbInst_create $block [eco_find_master BUFx6f_ASAP7_75t_SL] ${name}_repeater]
    set south [odb::dbNet_create $block ${name}_south]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $south
    foreach lane $lane_names lane_net [list $net $net $south $south] {
        [$block findITerm $lane/spare_in\[$bit\]] connect $lane_net
    }
    foreach drive {8 6 4 3 2} {
        regsub {x\d+f?_} [[$driver getMaster] getName] x${drive}_ larger
        if {[[ord::get_db] findMaster $larger] ne "NULL"} {
            replace_cell [get_cells [$driver getName]] $larger
            break
        }
    }
    set pin_box [[$block findITerm [lindex $lane_names 0]/spare_in\[$bit\]] getBBox]
    place_at_pin $trunk $pin_box $trunk_y
    place_at_pin $repeater $pin_box $repeater_y
    lappend trunks $trunk $repeater
}
global_connect
puts "top: [expr {[llength $trunks] / 2}] trunks and as many repeaters to the lanes' spare inputs"

eco_lock $eco_old_status
detailed_placement
eco_unlock $eco_old_status
foreach trunk $trunks {
    $trunk setPlacementStatus LOCKED
    $trunk setDoNotTouch 1
    [[$trunk findITerm Y] getNet] setDoNotTouch 1
}
global_route -end_incremental
estimate_parasitics -global_routing

# REPAIR
# Only the new cells and the nets whose pins changed may be repaired. Every other cell and net is dont_touch for
# the repair, and every start cell stays locked. Setup is repaired in the functional mode and hold with the test
# inputs free, as in the route stage.
set changed [eco_changed_nets $eco_start_nets]
set touchable {}
foreach name $changed {
    dict set touchable $name 1
}

# The start registers on a clock leaf that gained new registers are clocked later, so the nets into their data
# and scan inputs may take hold buffers too. In a trial, twelve more sinks on the one hclk register leaf took the
# scan path into u_host_reset_sync.meta to 1.6 ps of hold at FF.
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![dict exists $eco_old_status [$inst getName]]} {
            continue
        }
        foreach pin {D SI} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                dict set touchable [[$input getNet] getName] 1
            }
        }
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touchable [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set kept_cells {}
dict for {name status} $eco_old_status {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
    }
}
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
eco_lock $eco_old_status
read_sdc $case_func
repair_timing -setup -setup_margin 15 -skip_buffer_removal -skip_cell_moves -skip_gate_cloning
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5 -skip_cell_moves
eco_unlock $eco_old_status

# Repair buffers take the eco prefix, so that the frozen check can list them with the other new cells.
set repair_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        incr repair_count
        $inst rename ${eco_prefix}repair_$repair_count
    } elseif {[dict exists $eco_old_status $name] && [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
        error "top: start cell $name was resized"
    }
}
puts "top: repair added $repair_count buffers"
puts $report "repair: $repair_count buffers added"

eco_lock $eco_old_status
detailed_placement
eco_unlock $eco_old_status
foreach net $kept_nets {
    $net setDoNotTouch 0
}
foreach inst $kept_cells {
    $inst setDoNotTouch 0
}

# FILL
# Fill and decap cells go back where no new cell stands, before detailed routing, and the gaps are filled as the
# route stage fills them.
set eco_new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $eco_old_status [$inst getName]] && ![eco_is_physical $inst]} {
        lappend eco_new_insts $inst
    }
}
set returned [eco_return_fill $eco_fill $eco_new_insts]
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
# Nets whose pins changed or moved lose their wires and are routed anew.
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
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
puts $report "routing: $rerouted nets routed anew"

# The router writes its report only with violations left, and then the stage stops.
set drc_report $build_dir/eco_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "top: violations left after detailed routing, see $drc_report"
}
check_antennas -report_file $build_dir/eco_antennas.rpt

# SAVE
write_db $build_dir/4_route.odb

# REPORTS
puts $report "cells: [llength $eco_remove] removed, [llength $eco_new_insts] added with the trunks and repair,\
    [llength $eco_new_registers] of them registers"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
read_sdc $case_func
report_changed_ends after [changed_ends $eco_edits] $report
close $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
