# SCAN TWIN
# DFFHQNx<n>_ASAP7_75t_<vt> becomes SDFHx<n>_ASAP7_75t_<vt>. Both store the complement of their data input and
# drive QN, so the function is unchanged and every chain inverts from one flop to the next.
proc scan_twin {master} {
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$master getName]"
    }
    return $twin
}

# SWAP FLOPS
# The cells differ in their pins, so each flop is rebuilt under its own name rather than swapped in place. Flops
# with an asynchronous set or reset have no twin and stay as they are.
proc scan_swap_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        $scan_flop setDoNotTouch $dont_touch
        incr count
    }
    return $count
}

# SCAN FLOPS
# All scan flops, or those that a clock of the SDC reaches, so that a chain never mixes two domains.
proc scan_flops {{clock ""}} {
    if {$clock eq ""} {
        set flops {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
        }
        return $flops
    }
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# STITCH CHAINS
# Flops are cut into as many vertical stripes as there are chains, equal in count. A chain runs down the west half
# of its stripe and back up the east half, starting and ending at the edge that holds the scan ports. Stripes are
# matched to the ports in order of x, so each chain stays under its own pins.
proc scan_stitch_chains {flops scan_in_ports scan_out_ports} {
    set block [ord::get_db_block]
    set chain_count [llength $scan_in_ports]
    if {$chain_count == 0 || $chain_count != [llength $scan_out_ports]} {
        error "scan: need as many scan_out ports as scan_in ports"
    }
    if {[llength $flops] < 2 * $chain_count} {
        error "scan: [llength $flops] flops are too few for $chain_count chains"
    }

    # Ports in order of x; unplaced ports keep their given order.
    set port_pairs {}
    foreach in_name $scan_in_ports out_name $scan_out_ports {
        set in_term [$block findBTerm $in_name]
        set out_term [$block findBTerm $out_name]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "scan: port $in_name or $out_name not found"
        }
        set port_x [llength $port_pairs]
        set port_y [[$block getCoreArea] yMax]
        if {[llength [$in_term getBPins]] > 0} {
            set box [$in_term getBBox]
            set port_x [$box xMin]
            set port_y [$box yMin]
        }
        lappend port_pairs [list $in_term $out_term $port_x $port_y]
    }
    set port_pairs [lsort -integer -index 2 $port_pairs]

    set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set entries {}
    foreach inst $flops {
        if {![$inst isPlaced]} {
            error "scan: [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        lappend entries [list $inst $x $y]
    }
    set entries [lsort -integer -index 1 $entries]

    set total [llength $entries]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [lindex $port_pairs $chain] in_term out_term port_x port_y
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set stripe [lrange $entries $first $last]
        set middle [expr {[llength $stripe] / 2}]
        set away [expr {$port_y > $core_middle ? "-decreasing" : "-increasing"}]
        set back [expr {$port_y > $core_middle ? "-increasing" : "-decreasing"}]
        set order [concat \
            [lsort -integer -index 2 $away [lrange $stripe 0 [expr {$middle - 1}]]] \
            [lsort -integer -index 2 $back [lrange $stripe $middle end]]]
        set chain_flops {}
        foreach entry $order {
            lappend chain_flops [lindex $entry 0]
        }

        # The scan output port would load a synchronizer's first stage, so such a flop never ends a chain.
        if {[string match *meta* [[lindex $chain_flops end] getName]]} {
            set chain_flops [linsert [lrange $chain_flops 0 end-1] end-1 [lindex $chain_flops end]]
        }

        set previous [$in_term getNet]
        foreach inst $chain_flops {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
                $output connect $previous
            }
        }
        scan_attach_output $out_term $previous
        puts "scan: chain $chain [$in_term getName] -> [$out_term getName], [llength $chain_flops] flops"
    }
}

# SCAN OUTPUT
# The RTL ties scan outputs low. The port moves to the chain's last net, and the tie cell goes with its old net
# when nothing else hangs on that net.
proc scan_attach_output {out_term net} {
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    if {[llength [$old_net getBTerms]] > 0} {
        return
    }
    set ties {}
    foreach iterm [$old_net getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return
        }
        lappend ties [$iterm getInst]
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
}
