# NET SIGNATURES
# The pins of every signal net, with each pin's cell, master and place. Two snapshots give the nets whose wires
# must go: those whose pins changed or moved.
proc eco_net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc eco_changed_nets {before} {
    set changed {}
    dict for {name pins} [eco_net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Names in the database escape the brackets of a bus bit that is no port, as the netlist reader stores them. A new
# name with bare brackets would be read back from the DEF as a bus of its own, and the sign-off extraction would
# then leave its nets unannotated.
proc eco_db_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

proc eco_is_physical {inst} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

proc eco_is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# FILL
# Fill and decap cells are taken out while the edit is placed and repaired, so that the legalizer and the repair
# see the free room. Afterwards each comes back exactly where it was, unless a new cell now stands on it, and the
# refill closes the gaps that are left.
proc eco_take_fill {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_fill $inst]} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    return $fill
}

proc eco_return_fill {fill new_cells} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst $new_cells {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set returned 0
    foreach cell $fill {
        lassign $cell name master_name x y orient status
        set master [[ord::get_db] findMaster $master_name]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $x + [$master getWidth] && [lindex $span 1] > $x} {
                    set free 0
                }
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
            incr returned
        }
    }
    return $returned
}

# LOCKING
# Cells of the start database are locked while the legalizer runs and placed again after it, so that only new
# and resized cells can move.
proc eco_lock {old_status} {
    set block [ord::get_db_block]
    dict for {name status} $old_status {
        if {$status eq "PLACED"} {
            [$block findInst $name] setPlacementStatus LOCKED
        }
    }
}

proc eco_unlock {old_status} {
    set block [ord::get_db_block]
    dict for {name status} $old_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# START STATE
# The caller has read the start database and its constraints, sourced flow/common.tcl and flow/scan.tcl, and set
# eco_edits to the edit file of the cone copy, whose names are database names.
source $eco_edits
set block [ord::get_db_block]
set eco_start_nets [eco_net_signatures]
set eco_fill [eco_take_fill]
set eco_old_status {}
foreach inst [$block getInsts] {
    if {![eco_is_physical $inst]} {
        dict set eco_old_status [$inst getName] [$inst getPlacementStatus]
    }
}

# REMOVED CELLS
foreach name $eco_remove {
    set inst [eco_find_inst $name]
    if {[[$inst getMaster] isBlock] || [eco_is_physical $inst]} {
        error "eco: $name is a macro or a physical cell, not logic"
    }
    dict unset eco_old_status [$inst getName]
    odb::dbInst_destroy $inst
}

# NEW NETS
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block [eco_db_name $name]
}

# NEW CELLS
set eco_new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set inst [odb::dbInst_create $block [eco_find_master $master_name] [eco_db_name $name]]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        $iterm connect [eco_find_net $net_name]
    }
    lappend eco_new_cells $inst
}

# NEW REGISTERS
# Each is its scan twin from the start. Its clock is joined after placement, unless the edit names a clock net
# itself, as it must for a new clock gate.
set eco_new_registers {}
set eco_clock_like {}
foreach register $eco_registers {
    lassign $register name master_name pins clock_like
    set twin [scan_twin [eco_find_master $master_name]]
    if {$twin eq ""} {
        error "eco: register $name has master $master_name, which has no scan twin"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set inst [odb::dbInst_create $block $twin [eco_db_name $name]]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$twin getName] has no pin $pin"
        }
        $iterm connect [eco_find_net $net_name]
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        set clock_net [[[eco_find_inst $clock_like] findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            error "eco: $clock_like has no clock net"
        }
        dict set eco_clock_like [$inst getName] $clock_net
    }
    lappend eco_new_registers $inst
}

# TIES
set tie_index 0
foreach tie $eco_ties {
    lassign $tie net_name value
    incr tie_index
    set master [eco_find_master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set inst [odb::dbInst_create $block $master ${eco_prefix}tie_cell$tie_index]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect [eco_find_net $net_name]
    lappend eco_new_cells $inst
}

# CONNECTIONS
foreach connection $eco_connect {
    lassign $connection name pin net_name
    set iterm [[eco_find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [eco_find_net $net_name]
}

# PORT BUFFERS
# New loads of an input port go behind its port buffer. A port that nothing read at the start gets a buffer of its
# own, as every other port has one from placement.
set port_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set start_pins {}
    if {[dict exists $eco_start_nets [$net getName]]} {
        set start_pins [dict get $eco_start_nets [$net getName]]
    }
    set buffer ""
    if {[llength $start_pins] == 2} {
        foreach pin $start_pins {
            if {[llength $pin] > 1 && [string match BUF* [lindex $pin 2]]} {
                set buffer [$block findInst [lindex $pin 0]]
            }
        }
    }
    if {[llength $start_pins] > 1 && $buffer eq ""} {
        continue
    }
    if {$buffer eq ""} {
        incr port_count
        set buffer [odb::dbInst_create $block [eco_find_master BUFx2_ASAP7_75t_R] \
            ${eco_prefix}port_buffer_$port_count]
        [$buffer findITerm Y] connect [odb::dbNet_create $block ${eco_prefix}port_net_$port_count]
        lappend eco_new_cells $buffer
    }
    set buffered [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    if {[[$buffer findITerm A] getNet] eq "NULL"} {
        [$buffer findITerm A] connect $net
    }
}

# EMPTY NETS
set removed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}

# DRIVERS
# Every changed net that has loads needs exactly one driver: an output pin or an input port.
foreach name [eco_changed_nets $eco_start_nets] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        error "eco: net $name has $drivers drivers and $loads loads after the edit"
    }
}
global_connect

# TARGETS
# Each new cell aims at the mean of the centres of the nets it is on, each centre taken over the other pins of
# that net. Cells between new cells only take their places from the others, so the means are repeated until they
# settle. Nets of over 32 pins, the scan enable among them, do not pull, and cells in pinned keep their target.
proc eco_targets {cells target pinned} {
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $cells {
            if {[$inst getName] in $pinned} {
                continue
            }
            set x_sum 0.0
            set y_sum 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
                    continue
                }
                set net_x 0.0
                set net_y 0.0
                set net_count 0
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[dict exists $target [$other_inst getName]]} {
                        lassign [dict get $target [$other_inst getName]] x y known
                        if {!$known} {
                            continue
                        }
                    } else {
                        set box [$other_inst getBBox]
                        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                    }
                    set net_x [expr {$net_x + $x}]
                    set net_y [expr {$net_y + $y}]
                    incr net_count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr net_count
                }
                if {$net_count > 0} {
                    set x_sum [expr {$x_sum + $net_x / $net_count}]
                    set y_sum [expr {$y_sum + $net_y / $net_count}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set target [$inst getName] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}] 1]
            }
        }
    }
    return $target
}

set eco_new [concat $eco_new_registers $eco_new_cells]
set target {}
set box [$block getCoreArea]
foreach inst $eco_new {
    dict set target [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] 0]
}
set target [eco_targets $eco_new $target {}]

# CLOCK LEAVES
# A new register joins a leaf net on the same branch of the tree as the register it is clocked like: the register
# leaf (clock gates aside) whose buffer is nearest its target, with at most three new registers a leaf. It is then
# placed among that leaf's registers, and the new logic follows it. The clock-like register may sit far away:
# twelve registers on its one leaf took the clock slew at their pins to 107 ps, and registers placed by their data
# alone stood up to 33 um from the nearest leaf of their branch.
proc eco_clock_branch {net} {
    global eco_branches
    set start [$net getName]
    if {[dict exists $eco_branches $start]} {
        return [dict get $eco_branches $start]
    }
    set parity 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set branch [list [$net getName] $parity]
            break
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set branch [list [$driver getName] $parity]
            break
        }
        if {[string match *INV* $master]} {
            set parity [expr {!$parity}]
        }
        set net [[$driver findITerm A] getNet]
    }
    dict set eco_branches $start $branch
    return $branch
}

set eco_branches {}
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || $inst in $eco_new_registers
            || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$clock_pin getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    set driver_location ""
    set sink_x 0.0
    set sink_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$iterm isOutputSignal]} {
            set driver_location [list [$box xMin] [$box yMin]]
        } else {
            set sink_x [expr {$sink_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sink_y [expr {$sink_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr sinks
        }
    }
    if {$driver_location ne "" && $sinks > 0} {
        dict set leaves [$net getName] [list $net [eco_clock_branch $net] {*}$driver_location \
            [expr {$sink_x / $sinks}] [expr {$sink_y / $sinks}] 0]
    }
}

set eco_leaf {}
foreach inst $eco_new_registers {
    set name [$inst getName]
    if {![dict exists $eco_clock_like $name]} {
        continue
    }
    set branch [eco_clock_branch [dict get $eco_clock_like $name]]
    lassign [dict get $target $name] x y
    set nearest ""
    dict for {leaf entry} $leaves {
        lassign $entry net leaf_branch leaf_x leaf_y sink_x sink_y added
        if {$leaf_branch ne $branch || $added >= 3} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "eco: no clock leaf on the branch of [[dict get $eco_clock_like $name] getName] for $name"
    }
    set entry [dict get $leaves $nearest]
    dict set leaves $nearest [lreplace $entry end end [expr {[lindex $entry end] + 1}]]
    dict set eco_leaf $name [lindex $entry 0]
    dict set target $name [list [lindex $entry 4] [lindex $entry 5] 1]
    puts "eco: $name goes on the clock leaf $nearest"
}
set target [eco_targets $eco_new $target [dict keys $eco_leaf]]

# PLACEMENT
# Each new cell starts at its target, and the legalizer takes it to the nearest free sites while every start
# cell is locked.
foreach inst $eco_new {
    lassign [dict get $target [$inst getName]] x y known
    if {!$known} {
        puts "eco: [$inst getName] has no placed neighbour and starts in the middle of the core"
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
eco_lock $eco_old_status
detailed_placement
eco_unlock $eco_old_status
dict for {name net} $eco_leaf {
    [[$block findInst $name] findITerm CLK] connect $net
}

# SCAN CHAINS
# Each new flop goes into a chain of its own clock, just ahead of the nearest flop there: it takes over that
# flop's scan input and drives it in turn. Earlier new flops count as chain flops for the later ones.
set domain {}
foreach clock [all_clocks] {
    foreach inst [scan_flops [get_name $clock]] {
        dict lappend domain [$inst getName] [get_name $clock]
    }
}
set chained {}
foreach inst [scan_flops] {
    if {$inst ni $eco_new_registers} {
        lappend chained $inst
    }
}
foreach inst $eco_new_registers {
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "eco: no clock reaches the new register $name"
    }
    set clocks [dict get $domain $name]
    lassign [$inst getLocation] x y
    set nearest ""
    foreach other $chained {
        if {![dict exists $domain [$other getName]] || [dict get $domain [$other getName]] ne $clocks} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "eco: no scan chain on clock $clocks for $name"
    }
    set next_input [$nearest findITerm SI]
    set chain_net [$next_input getNet]
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block ${eco_prefix}scan_net_[llength $chained]]
        [$inst findITerm QN] connect $output_net
    }
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    $next_input disconnect
    $next_input connect $output_net
    lappend chained $inst
    puts [format "eco: %s stitched ahead of %s, %.1f um away" $name [$nearest getName] \
        [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

# LEGALITY
check_placement -verbose
puts "eco: removed [llength $eco_remove] cells and $removed_nets empty nets, added [llength $eco_new_cells] cells\
    and [llength $eco_new_registers] registers"
