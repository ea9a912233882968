add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Each rail's 16 um bumps stand on a 50 um grid. The two rails are offset by half a step in x and y, and the
# pattern is centred on the die, so that both rails get whole columns of bumps.
set bump_pitch 50.0
set bump_size 16.0
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set centre_x [expr {$die_x1 / 2}]
set centre_y [expr {$die_y1 / 2}]
set bump_shift {VDD 0.25 VSS -0.25}

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 feed the top's own cells, and the lanes cut them. M7 to M9 run over
# the whole die. The M8 and M9 straps repeat ten times a bump step, so that one strap of each rail lies centred
# under every bump of that rail, and the M9 straps are the supply pins. At five times a step the thin top metal
# left the label SRAM in the strip's north-east corner, 38 um from the nearest VDD bump, over the drop limit.
# Straps as long as the die need 1 um of spacing, which caps their width at 1.5 um.
set strap_pitch [expr {$bump_pitch / 10}]
set strap_width 1.5
proc strap_offset {centre origin} {
    set first [expr {$centre + [dict get $::bump_shift VDD] * $::bump_pitch - $origin}]
    return [expr {$first - $::strap_pitch * floor($first / $::strap_pitch)}]
}
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset [strap_offset $centre_y $core_y0]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset [strap_offset $centre_x $core_x0]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the deck's cut spacing on V6 and V8, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# The M7 straps land on the lanes' M6 supply straps. The core grid keeps two rows (0.54 um) clear above each
# lane. Where an M6 strap lay right over a lane's M5 pins, with the M5 straps ending on it, the router could
# reach those pins only by a jog on M4 and left spacing violations there.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells sdm_lane -halo [list 0 0 0 $halo_y]
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.08

# SHADOW SRAMS
# Denser M5 straps cross the SRAMs and drop to their M4 supply pins, because an SRAM draws several mW through a
# small area. The grid keeps the core's straps off the pin edges but not off the rows above and below, whose rails
# would otherwise lose their vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo [list $halo_x 0 $halo_x 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The sign-off drop analysis feeds each SRAM at a single point, and with the core's M7 every 10.8 um only two
# straps of a rail cross the label SRAM. Four times as many M7 straps over the SRAMs take the current up to M8.
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# BUMP SOURCES
# A bump feeds the M9 straps of its rail under its footprint, at points 2 um apart along each strap. The list is
# written as a table that the sign-off configuration can include.
set point_step 2.0
set sources {}
foreach net_name {VDD VSS} {
    set shift [dict get $bump_shift $net_name]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                    [microns [$wire yMin]] [microns [$wire yMax]]]
            }
        }
    }
    set first_x [expr {$centre_x + $bump_pitch * ($shift - ceil($centre_x / $bump_pitch + $shift))}]
    set first_y [expr {$centre_y + $bump_pitch * ($shift - ceil($centre_y / $bump_pitch + $shift))}]
    set bumps 0
    for {set bump_x $first_x} {$bump_x <= $die_x1} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        if {$bump_x < 0} {
            continue
        }
        for {set bump_y $first_y} {$bump_y <= $die_y1} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            if {$bump_y < 0} {
                continue
            }
            incr bumps
            set before [llength $sources]
            foreach strap $straps {
                lassign $strap x y0 y1
                if {abs($x - $bump_x) > $bump_size / 2} {
                    continue
                }
                set low [expr {max($bump_y - $bump_size / 2, $y0)}]
                set high [expr {min($bump_y + $bump_size / 2, $y1)}]
                for {set y $low} {$y <= $high + 1e-6} {set y [expr {$y + $point_step}]} {
                    lappend sources [list $net_name $x $y]
                }
            }
            if {[llength $sources] == $before} {
                error [format "pdn: no M9 strap of %s under the bump at %.3f %.3f" $net_name $bump_x $bump_y]
            }
        }
    }
    puts "pdn: $net_name $bumps bumps, [llength [lsearch -all -index 0 $sources $net_name]] source points"
}

set toml [open $build_dir/power_sources.toml w]
puts $toml "# Bump source points, written by flow/top/pdn.tcl and copied here by make sdm_top-sources."
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
    set points {}
    foreach source [lsearch -all -inline -index 0 $sources $net_name] {
        lappend points [format {["M9", %.3f, %.3f]} [lindex $source 1] [lindex $source 2]]
    }
    puts $toml "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $toml
