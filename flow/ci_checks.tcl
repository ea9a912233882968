set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/sdm_lane"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sdm_lane.sdc"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$results_dir/2_place.odb"}]

read_db $database
set_kit_rules
set block [ord::get_db_block]

set failed 0
proc rule {name passed figure} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $figure"
    if {!$passed} {
        incr ::failed
    }
}

# CONSTRAINTS
# Any warning while the SDC is read fails, above all a pattern that matches no port, pin, cell, net or clock.
tee -variable sdc_log [list read_sdc $sdc]
set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {(?i)warning|error}]
rule constraints [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? "[llength $warnings] warnings reading $sdc: [lindex $warnings 0]" : "$sdc read without a warning"}]

# ENDPOINTS
# check_setup returns 1 when it finds nothing: no unconstrained endpoint, port without a delay, unclocked
# register, loop or generated clock without a source.
proc check_constraint_gaps {} {
    set ::setup_clean [check_setup -verbose]
}
tee -variable setup_log check_constraint_gaps
set findings [lsearch -all -inline -regexp [split $setup_log "\n"] {(?i)warning|error}]
rule endpoints [expr {$setup_clean && [llength $findings] == 0}] \
    [expr {$setup_clean ? "check_setup finds no unconstrained endpoint or other gap" : [join $findings "; "]}]

# PLACEMENT
set placement_error [catch {check_placement -verbose} message]
rule placement [expr {!$placement_error}] [expr {$placement_error ? "check_placement: $message" : "check_placement is clean"}]

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set misses {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend misses "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misses "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getId] > [$inst getId]
            && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
            && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
            lappend misses "[$inst getName] overlaps [$other getName]"
        }
    }
}
rule macros [expr {[llength $macros] > 0 && [llength $misses] == 0}] \
    [expr {[llength $misses] ? [join $misses "; "] : "[llength $macros] macros fixed inside the core, none overlapping"}]

# SUPPLY
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set grid_faults {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend grid_faults "$net: $message"
    }
}
set figure "[expr {$supply_pins - [llength $open_pins]}] of $supply_pins supply pins on their nets"
if {[llength $open_pins]} {
    append figure ", not [join [lrange $open_pins 0 3] {, }]"
}
if {[llength $grid_faults]} {
    append figure ", check_power_grid fails on [join $grid_faults {, }]"
} else {
    append figure ", VDD and VSS grids connected"
}
rule supply [expr {$supply_pins > 0 && [llength $open_pins] == 0 && [llength $grid_faults] == 0}] $figure

if {$failed} {
    puts "$failed layout checks failed"
    exit 1
}
