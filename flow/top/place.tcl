source [file join [file dirname [file normalize [info script]]] views.tcl]

read_db $build_dir/floorplan.odb
set_kit_rules
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ROUTING LAYERS
# M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# FIRST PLACEMENT
# The top's own cells take a few percent of the free rows, so a low density costs nothing and leaves room for the
# repeaters of the buses in the channels.
set density 0.5
global_placement -density $density

# SCAN CHAINS
# Chains 48 to 50 take the clk flops and chain 51 the hclk flops. The RTL leaves the top's own scan inputs
# unread, and a port without a net gets one here.
proc chain_ports {direction chains} {
    set names {}
    foreach chain $chains {
        set name "${direction}\[$chain\]"
        set port [$::block findBTerm $name]
        if {[$port getNet] eq "NULL"} {
            $port connect [odb::dbNet_create $::block $name]
        }
        lappend names $name
    }
    return $names
}
foreach clock {clk hclk} chains {{48 49 50} {51}} {
    scan_stitch_chains [scan_flops $clock] [chain_ports scan_in $chains] [chain_ports scan_out $chains]
}

# SCAN OUTPUT GATES
# The specification holds scan_out at 0 in functional mode, but a stitched chain ends on a live register, in a
# lane or in the strip. Every scan output that a register or a lane drives straight therefore reaches its port
# through an AND with scan_en. This also takes the 400 um from lane 0 and the strip to the south edge off the
# functional paths.
set and_cell [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach port [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$port getName]]} {
        continue
    }
    set chain_end [$port getNet]
    set driver ""
    foreach iterm [$chain_end getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver eq "" || !([$driver isSequential] || [$driver getName] eq "sdm_lane")} {
        continue
    }
    regexp {\[(\d+)\]} [$port getName] -> chain
    set gate [odb::dbInst_create $block $and_cell "scan_out_gate_$chain"]
    set ungated [odb::dbNet_create $block "scan_chain_end_$chain"]
    foreach iterm [$chain_end getITerms] {
        $iterm disconnect
        $iterm connect $ungated
    }
    [$gate findITerm A] connect $ungated
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $chain_end
    incr gates
}
puts "place: $gates scan outputs gated by scan_en"

# DEAD CELLS
# The buffers and tie cells that held the top's scan outputs low drive nothing once the chains end there.
set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} {
            continue
        }
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$outputs > 0 && $loads == 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$iterm isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set swept 1
        }
    }
}
puts "place: $removed cells without a load removed"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density

# PORT BUFFERS
# Each port gets its buffer next to the pin, and the buffer stays there.
estimate_parasitics -placement
buffer_ports
detailed_placement
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            incr port_buffers
        }
    }
}
puts "place: $port_buffers port buffers locked"

# SYMBOL VALID
# sym_valid feeds all four lanes, 157 um up and down from its pin, and the lane budget leaves the top 110 ps of
# it. Timing-driven placement strings four buffers in series along it, with a detour through the channel below
# the pin, so they are taken out. One M7 trunk from the port buffer to every lane pin leaves an edge of about
# 120 ps at lanes 0 and 3, which the lanes' timing view charges to setup. The port buffer therefore drives one
# repeater on each side, placed in the west margin halfway between the two lane pins of that side, so that each
# lane pin sees a short stub and a sharp edge. The repeaters are placed from the lane pins found here, and the
# tree is kept from repair.
set valid_port [$block findBTerm sym_valid]
set valid_buffer [[lindex [[$valid_port getNet] getITerms] 0] getInst]
set valid_tree [[$valid_buffer findITerm Y] getNet]
set lane_pins {}
set strung {}
set nets [list $valid_tree]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sdm_lane"} {
            lappend lane_pins $iterm
        } else {
            lappend strung $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
foreach inst $strung {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
replace_cell [get_cells [$valid_buffer getName]] BUFx24_ASAP7_75t_SL

# Repeaters
proc pin_y {term} {
    set box [$term getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set port_y [pin_y $valid_port]
set repeater_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set repeaters {}
foreach side {north south} {
    set pins {}
    foreach iterm $lane_pins {
        if {($side eq "north") == ([pin_y $iterm] > $port_y)} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        continue
    }
    set repeater [odb::dbInst_create $block $repeater_cell "sym_valid_repeater_$side"]
    set branch [odb::dbNet_create $block "sym_valid_$side"]
    [$repeater findITerm A] connect $valid_tree
    [$repeater findITerm Y] connect $branch
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch
    }
    set pin_ys [lsort -integer [lmap iterm $pins {pin_y $iterm}]]
    set lane_x [[[[lindex $pins 0] getInst] getBBox] xMin]
    set x [expr {$lane_x - [$repeater_cell getWidth] - 2 * [$repeater_cell getHeight]}]
    set y [expr {([lindex $pin_ys 0] + [lindex $pin_ys end] - [$repeater_cell getHeight]) / 2}]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
}
detailed_placement
foreach repeater $repeaters {
    $repeater setPlacementStatus LOCKED
    set_dont_touch [get_cells [$repeater getName]]
    set_dont_touch [get_nets [[[$repeater findITerm Y] getNet] getName]]
    set location [$repeater getLocation]
    puts [format "place: %s at %.3f %.3f" [$repeater getName] [microns [lindex $location 0]] \
        [microns [lindex $location 1]]]
}
set_dont_touch [get_nets [$valid_tree getName]]
set_dont_touch [get_cells [$valid_buffer getName]]
puts "place: sym_valid driven by [$valid_buffer getName] ([[$valid_buffer getMaster] getName]) to\
    [llength $repeaters] repeaters, [llength $strung] strung buffers taken out"

# MARGINS
# Beside the lanes the west and east margins hold only the port buffers. Repeaters of the buses then stand in
# the channels, and the wires between them cross the lanes on M7 instead of crowding the margins.
set margins {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdm_lane"} {
        continue
    }
    set box [$inst getBBox]
    set low [microns [$box yMin]]
    set high [microns [$box yMax]]
    lappend margins [create_blockage -region [list [microns [$core xMin]] $low [microns [$box xMin]] $high]]
    lappend margins [create_blockage -region [list [microns [$box xMax]] $low [microns [$core xMax]] $high]]
}

# ELECTRICAL REPAIR
# Repair runs with scan_en and test_mode free, so that the scan enable gets its buffer tree.
repair_design

# SETUP REPAIR
# Setup is repaired in the functional mode, where the test inputs are held low.
read_sdc [file rootname $sdc].case_func.sdc
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The blockages go before the check, which counts the taps and port buffers under them.
foreach margin $margins {
    odb::dbBlockage_destroy $margin
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# SAVE
write_db $build_dir/place.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/place_paths.rpt

# CONGESTION
# Global routing here only estimates overflow, and nothing of it is saved.
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place_congestion.rpt
estimate_parasitics -global_routing
puts "place: after global routing"
report_worst_slack -max -digits 1
report_tns -digits 1
