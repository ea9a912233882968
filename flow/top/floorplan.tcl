source [file join [file dirname [file normalize [info script]]] views.tcl]

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
read_verilog $netlist
link_design sdm_top
set_kit_rules
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap_up {value pitch} {
    return [expr {$pitch * ceil($value / $pitch - 1e-6)}]
}

# Instances of a master in order of name, so that u_lane0 comes first.
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] == 0} {
        error "floorplan: no instance of $master_name"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc report_box {inst} {
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-4s %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# SIZES (um)
# Blocks sit on 0.192 um, a multiple of the M4 to M7 track pitches, so that the lanes' pins stay on the top's
# tracks. The core is whole sites wide and whole rows high, and its edge stays clear of the die edge by a few
# sites and two rows, so that no rail or via of the grid crosses the die edge.
set margin 5.0
set channel 8.0
set strip_height 92.0
set block_grid 0.192
set site_width 0.054
set row_height 0.27
set core_x0 [expr {8 * $site_width}]
set core_y0 [expr {2 * $row_height}]
set lanes [instances_of sdm_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# DIE
# Lanes are stacked from the south margin up, lane 0 at the top, with a channel above each. The strip takes the
# rest of the height.
set lane_x [expr {$block_grid * round($margin / $block_grid)}]
set lane_y {}
set y $lane_x
foreach lane $lanes {
    set lane_y [linsert $lane_y 0 $y]
    set y [snap_up [expr {$y + $lane_height + $channel}] $block_grid]
}
set strip_y [expr {[lindex $lane_y 0] + $lane_height + $channel}]
set core_x1 [expr {$core_x0 + [snap_up [expr {2 * ($lane_x - $core_x0) + $lane_width}] $site_width]}]
set core_y1 [expr {$core_y0 + [snap_up [expr {$strip_y + $strip_height - $core_y0}] $row_height]}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
puts [format "floorplan: die %.3f x %.3f um, %.1f um2, strip %.3f um" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$core_y1 - $strip_y}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# LANES
foreach lane $lanes y $lane_y {
    place_macro -macro_name [$lane getName] -location [list $lane_x $y] -orientation R0 -exact
    $lane setPlacementStatus FIRM
    report_box $lane
}
set gaps {}
for {set index 1} {$index < [llength $lanes]} {incr index} {
    lappend gaps [format %.3f [expr {[lindex $lane_y [expr {$index - 1}]] - [lindex $lane_y $index] - $lane_height}]]
}
puts "floorplan: channels [format %.3f [expr {$strip_y - [lindex $lane_y 0] - $lane_height}]] $gaps um"

# SHADOW SRAMS
# Both stand at the north edge of the strip with their pins facing inward, to the table store between them. The
# coordinate SRAM takes the side nearer the lanes' tbl_coord pins, so that its half of the broadcast bus drops
# straight down to them.
proc pin_centre_x {master pattern} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[string match $pattern [$mterm getName]]} {
            set box [$mterm getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
    }
    return [microns [expr {$sum / $count}]]
}
set coord_sram [instances_of fakeram_256x128]
set label_sram [instances_of fakeram_256x64]
if {[llength $coord_sram] != 1 || [llength $label_sram] != 1} {
    error "floorplan: expected one shadow SRAM of each kind"
}
if {[pin_centre_x $lane_master tbl_coord*] <= [pin_centre_x $lane_master tbl_label*]} {
    set west_sram $coord_sram
    set east_sram $label_sram
} else {
    set west_sram $label_sram
    set east_sram $coord_sram
}
set sram_grid 0.048 ;# M4 track pitch, so that the SRAM pins stay on track
set west_height [microns [[$west_sram getMaster] getHeight]]
set east_width [microns [[$east_sram getMaster] getWidth]]
set east_height [microns [[$east_sram getMaster] getHeight]]
place_macro -macro_name [$west_sram getName] -orientation MY -exact \
    -location [list $core_x0 [expr {$sram_grid * floor(($core_y1 - $west_height) / $sram_grid)}]]
place_macro -macro_name [$east_sram getName] -orientation R0 -exact \
    -location [list [expr {$sram_grid * floor(($core_x1 - $east_width) / $sram_grid)}] \
        [expr {$sram_grid * floor(($core_y1 - $east_height) / $sram_grid)}]]
foreach sram [list $west_sram $east_sram] {
    $sram setPlacementStatus FIRM
    report_box $sram
}

# TIE CELLS
# One tie cell drives the spare inputs of all four lanes. Each load gets its own copy beside it instead of one
# net across the die.
repair_tie_fanout

# SCAN FLOPS
# The reset synchronizer's asynchronous flops have no scan twin and stay as they are.
puts "floorplan: [scan_swap_flops scan_en] flops swapped to scan flops"

# TAPS
# The tap cell also closes both ends of every row piece, so the short rows of the margins get their taps from
# their ends and every cell stays within the 30 um of the well rule.
set halo_x 1.0
set halo_y 0.54
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# POWER GRID
source [file join [file dirname [file normalize [info script]]] pdn.tcl]

# PINS
# Each lane's symbols and decisions enter and leave on the west beside that lane, and its LLRs on the east. The
# clock enters in the channel at the middle of the lane stack. The AHB ports stand on the north edge over the
# slave, between the SRAMs, and the scan ports on the south edge.
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
proc side {edge low high} {
    return [format "%s:%.2f-%.2f" $edge $low $high]
}

# Ports wired straight to one lane's pins, found through the nets, so no bus slice is assumed here.
proc lane_ports {lane pattern} {
    set names {}
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set lane_loads 0
        foreach other [$net getITerms] {
            if {[[$other getInst] getMaster] eq [$lane getMaster]} {
                incr lane_loads
            }
        }
        if {$lane_loads == 1} {
            foreach bterm [$net getBTerms] {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}

foreach lane $lanes y $lane_y {
    set west [concat [lane_ports $lane sym_*] [lane_ports $lane dec_*]]
    set east [lane_ports $lane llr*]
    puts "floorplan: [$lane getName] has [llength $west] west and [llength $east] east ports beside it"
    set_io_pin_constraint -pin_names $west -region [side left $y [expr {$y + $lane_height}]]
    set_io_pin_constraint -pin_names $east -region [side right $y [expr {$y + $lane_height}]]
}

set middle [expr {[llength $lanes] / 2}]
set middle_low [expr {[lindex $lane_y $middle] + $lane_height}]
set middle_high [lindex $lane_y [expr {$middle - 1}]]
place_pin -pin_name clk -layer M6 -location [list 0 [expr {($middle_low + $middle_high) / 2}]] -force_to_die_boundary

# sym_valid feeds every lane within the same 286 ps as the symbols, so it enters halfway between the lanes' own
# sym_valid pins. rst_n enters beside the strip, where the reset synchronizer stands.
set valid_box [[$lane_master findMTerm sym_valid] getBBox]
set valid_y [microns [expr {([$valid_box yMin] + [$valid_box yMax]) / 2}]]
set valid_y [expr {($valid_y + [lindex $lane_y 0] + $valid_y + [lindex $lane_y end]) / 2}]
place_pin -pin_name sym_valid -layer M6 -location [list 0 $valid_y] -force_to_die_boundary
set_io_pin_constraint -pin_names rst_n -region [side left [expr {[lindex $lane_y 0] + $lane_height}] $strip_y]

set west_edge [microns [[$west_sram getBBox] xMax]]
set east_edge [microns [[$east_sram getBBox] xMin]]
set_io_pin_constraint -pin_names [ports hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp] \
    -region [side top [expr {$west_edge + 2}] [expr {$east_edge - 2}]]
set_io_pin_constraint -pin_names [ports scan_en test_mode scan_in* scan_out*] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
if {[info exists ::env(PIN_REFERENCE)]} {
    source $flow_dir/pins.tcl
    place_pins_from_def $::env(PIN_REFERENCE)
}

# SAVE
write_db $build_dir/floorplan.odb
