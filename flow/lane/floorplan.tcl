set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source_level_settings $flow_dir/levels/sdm_lane.tcl

set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/sdm_lane"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sdm_lane.sdc"}]

read_verilog $results_dir/synth.v
link_design sdm_lane
set_kit_rules
read_sdc $sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SIZES (um)
# Margins and the halo are whole sites (0.054) and whole rows (0.27), so rows stay on the site grid. The south
# and north margins are also whole M4 pitches (0.048): the macro placer puts the SRAM pins on M4 tracks, and only
# then do the SRAMs sit flush on the core's south edge.
set utilization $lane_utilization
set aspect $lane_aspect             ;# core height over width
set margin_x 1.08
set margin_y 2.16
set halo 2.16
set crossbar $lane_crossbar         ;# between the SRAMs' pin edges
set coord_sram [$db findMaster fakeram_256x128]
set label_sram [$db findMaster fakeram_256x64]
set coord_width [expr {[$coord_sram getWidth] / double($dbu)}]
set coord_height [expr {[$coord_sram getHeight] / double($dbu)}]
set label_width [expr {[$label_sram getWidth] / double($dbu)}]
set label_height [expr {[$label_sram getHeight] / double($dbu)}]

# CORE SIZE
# Utilization counts the cells of the scan netlist (flops as their scan twins) over the core less the SRAMs and
# their halos. The coordinate SRAM has a halo on its north and east sides only, the label SRAM on all but the south.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set blocked [expr {($coord_width + $halo) * ($coord_height + $halo) \
    + ($label_width + 2 * $halo) * ($label_height + $halo)}]
set core_area [expr {$cell_area / $utilization + $blocked}]
set site_width 0.054
set row_height 0.27
if {[llength $lane_core_size] == 2} {
    lassign $lane_core_size core_width core_height
} elseif {$lane_core_rows > 0} {
    set core_height [expr {$row_height * $lane_core_rows}]
    set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
} else {
    set core_width [expr {$site_width * ceil(sqrt($core_area / $aspect) / $site_width)}]
    set core_height [expr {$row_height * ceil($core_width * $aspect / $row_height)}]
}
set die_area [expr {($core_width + 2 * $margin_x) * ($core_height + 2 * $margin_y)}]
if {$lane_die_area_max > 0 && $die_area > $lane_die_area_max} {
    error [format "floorplan: die of %.1f um2 over the level's %.1f um2" $die_area $lane_die_area_max]
}
set free_area [expr {$core_width * $core_height - $blocked}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.1f um2, utilization %.1f%%" \
    $cell_area $core_width $core_height $die_area [expr {100 * $cell_area / $free_area}]]

# FLOORPLAN
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# The coordinate SRAM is mirrored so that its pins face the crossbar. The label SRAM keeps its pins on the west,
# facing the same gap, which is rounded to whole sites.
proc find_sram {master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            return $inst
        }
    }
    error "floorplan: no instance of $master_name"
}
set coord_inst [find_sram fakeram_256x128]
set label_inst [find_sram fakeram_256x64]
set coord_pin_edge [expr {$core_x0 + $coord_width}]
set label_x [expr {$site_width * round(($coord_pin_edge + $crossbar) / $site_width)}]
if {$label_x + $label_width + $halo > $core_x1 || $coord_height + $halo > $core_height} {
    error "floorplan: the SRAMs do not fit a core of $core_width x $core_height um"
}
place_macro -macro_name [$coord_inst getName] -location [list $core_x0 $core_y0] -orientation MY
place_macro -macro_name [$label_inst getName] -location [list $label_x $core_y0] -orientation R0
foreach inst [list $coord_inst $label_inst] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "floorplan: crossbar %.3f um between the pin edges" [expr {$label_x - $coord_pin_edge}]]

# SCAN FLOPS
set swapped [scan_swap_flops scan_en]
if {$swapped == 0} {
    error "floorplan: no flop was swapped to a scan flop"
}
puts "floorplan: $swapped flops swapped to scan flops"

# PINS
# Symbols in and decisions out face carrier recovery on the west, crossing the coordinate SRAM on M6 (the SRAM
# blocks M1 to M4 only). LLRs leave east to the FEC. The broadcast bus, control and scan come from the north, each
# group over the part of the lane that takes it.
proc north {x0 x1} {
    return [format "top:%.2f-%.2f" $x0 $x1]
}
proc side {edge share0 share1} {
    set height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [format "%s:%.2f-%.2f" $edge [expr {$share0 * $height}] [expr {$share1 * $height}]]
}
set label_east [expr {$label_x + $label_width}]
place_pin -pin_name clk -layer M5 -location [list [expr {($core_x0 + $core_x1) / 2}] [expr {$core_y1 + $margin_y}]] \
    -force_to_die_boundary
set_io_pin_constraint -pin_names {sym_valid sym_i* sym_q*} -region [side left {*}$lane_sym_share]
set_io_pin_constraint -pin_names {dec_valid dec_i* dec_q*} -region [side left {*}$lane_dec_share]
set_io_pin_constraint -pin_names {llr_valid llr*} -region [side right {*}$lane_llr_share]
set_io_pin_constraint -pin_names {tbl_coord*} -region [north $core_x0 [expr {$coord_pin_edge + 8}]]
set_io_pin_constraint -pin_names {tbl_addr* tbl_we tbl_busy rst_n scan_en} \
    -region [north [expr {$coord_pin_edge + 8}] [expr {$coord_pin_edge + 18}]]
set_io_pin_constraint -pin_names {tbl_label*} -region [north [expr {$coord_pin_edge + 18}] [expr {$label_x + 8}]]
set_io_pin_constraint -pin_names {err_valid err_dist*} -region [north [expr {$label_x + 8}] $label_east]
set_io_pin_constraint -pin_names {spare_in*} -region [north $label_east [expr {$label_east + 6}]]
set_io_pin_constraint -pin_names {scale*} -region [north [expr {$label_east + 6}] $core_x1]
set_io_pin_constraint -pin_names {scan_in* scan_out*} -region top:*
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
if {[info exists ::env(PIN_REFERENCE)]} {
    source $flow_dir/pins.tcl
    place_pins_from_def $::env(PIN_REFERENCE)
}

# TAPS
# Rows cut short beside the SRAMs can be left without a tap by the tap command. Each such row gets taps from its
# west end every 25 um, so every cell stays within the 30 um that the well rule allows.
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo
set tap_cell [$db findMaster $tap_master]
set tapped_rows {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_cell} {
        dict lappend tapped_rows [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
}
set tap_step [expr {round(25.0 * $dbu)}]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $tapped_rows [$box yMin]]} {
        foreach x [dict get $tapped_rows [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set has_tap 1
            }
        }
    }
    if {$has_tap} {
        continue
    }
    for {set x [$box xMin]} {$x + [$tap_cell getWidth] <= [$box xMax]} {incr x $tap_step} {
        set tap [odb::dbInst_create $block $tap_cell "TAP_ROW_[$row getName]_$x"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "floorplan: $added taps added in rows without one"

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, and M5 straps over the SRAMs down to their M4 pins. The M6 straps are
# the block's supply pins, where the top's M7 straps land. The M5 pitch is half the platform's 5.4 um, because
# most of the drop lies in the rails between M5 straps and the lane's share is only 0.7%.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list [$coord_sram getName] [$label_sram getName]] \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# SAVE
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
