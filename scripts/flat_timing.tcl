set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set problems {}

# INPUTS
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_SPEF) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
    if {![file readable $file]} {
        lappend problems "cannot read $file"
    }
}
if {[llength $problems]} {
    puts "flat $mode $corner: FAIL, [join $problems {, }]"
    exit 1
}

# LIBRARIES
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}

# NETLISTS
# Taps and fillers have no Liberty view. They link as black boxes, and only a black box with a connection counts
# as a link error.
suppress_msg 199
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sdm_top

set lanes [get_cells -filter "ref_name == sdm_lane" *]
set lane_names [lmap lane $lanes { get_full_name $lane }]
puts "lane instances: $lane_names"
if {![llength $lanes]} {
    lappend problems "no instance of sdm_lane in the top netlist"
}
set physical 0
set unlinked {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    if {[llength [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]]]} {
        lappend unlinked [get_full_name $cell]
    } else {
        incr physical
    }
}
puts "instances without a Liberty view: $physical unconnected, [llength $unlinked] connected"
if {[llength $unlinked]} {
    lappend problems "[llength $unlinked] connected instances without a Liberty view, first [lindex $unlinked 0]"
}

# PARASITICS
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
if {$top_spef eq ""} {
    lappend problems "no SPEF for the top"
} else {
    read_spef $top_spef
}
if {$lane_spef eq ""} {
    lappend problems "no SPEF for the lane"
} else {
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $lane_spef
    }
}

# CONSTRAINTS
# The port delays are set against the mean clock arrival, which the SDC measures on the propagated tree.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's set_load does not reach a net whose parasitics were already reduced for the arrival above, so the
# top's SPEF, which holds the port nets, is read once more.
if {$top_spef ne ""} {
    read_spef $top_spef
}

# ANNOTATION
# A driver with no load (an unused carry or SRAM output, a spare tie) has no parasitics and is not counted. A
# net that crosses a lane boundary is annotated only on the side of its driver, so the far side is counted
# apart and reported.
proc find_net {name} {
    if {[llength [get_ports -quiet $name]]} {
        return [get_nets -quiet $name]
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    get_nets -quiet -of_objects $pin
}

proc level {name} {
    set lane [lindex [split $name /] 0]
    expr {$lane in $::lane_names ? $lane : ""}
}

if {$top_spef ne "" || $lane_spef ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    puts $annotation
    set sections 0
    set section ""
    set bare {}
    set boundary {}
    set partial {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
            set section [expr {$partly eq "" ? "bare" : "partial"}]
            incr sections
        } elseif {[regexp {^ (\S+)$} $line -> driver]} {
            if {$section eq "bare"} {
                set net [find_net $driver]
                if {![llength $net]} {
                    lappend problems "net of $driver in the annotation report not found"
                    continue
                }
                if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                    lappend bare $driver
                }
            }
        } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
            if {[level $driver] ne [level $load]} {
                dict set boundary $driver 1
            } else {
                dict set partial $driver 1
            }
        } elseif {[string trim $line] ne ""} {
            lappend problems "annotation report line not understood: $line"
        }
    }
    set missing [expr {[llength $bare] + [dict size $partial]}]
    puts "annotation: [llength $bare] loaded drivers without parasitics, [dict size $partial] partly annotated inside\
        a level, [dict size $boundary] annotated on the driver's side of a lane boundary only"
    if {$sections != 2} {
        lappend problems "report_parasitic_annotation not understood"
    } elseif {$missing > $::env(FLAT_UNANNOTATED_LIMIT)} {
        lappend problems "$missing drivers without full parasitics"
    }
}

# CONSTRAINT CHECKS
# rst_n has a bound instead of an input delay, so the checks for missing port delays are left out.
with_output_to_variable setup_report { check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks }
puts $setup_report
if {[string trim $setup_report] ne ""} {
    lappend problems "check_setup is not clean"
}

# SLACK
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1

# The worst slack of each kind of path, by the levels it starts and ends in, to set beside the levels' own runs.
proc path_kind {path} {
    set from [level [get_full_name [get_property $path startpoint]]]
    set to [level [get_full_name [get_property $path endpoint]]]
    if {$from eq "" && $to eq ""} {
        return "top"
    } elseif {$from eq $to} {
        return "inside a lane"
    } elseif {$from eq ""} {
        return "top to lane"
    } elseif {$to eq ""} {
        return "lane to top"
    }
    return "lane to lane"
}

set results {}
foreach side {max min} check {setup hold} {
    with_output_to_variable worst "report_worst_slack -$side -digits 1"
    with_output_to_variable total "report_tns -$side -digits 1"
    if {![regexp {(-?[0-9.]+)\s*$} $worst -> wns] || ![regexp {(-?[0-9.]+)\s*$} $total -> tns]} {
        lappend problems "$check slack not understood"
        continue
    }

    # The paths are read before any other report, which would free them.
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend problems "no $check path found"
        continue
    }
    set failing {}
    set kinds {}
    foreach path $paths {
        set kind [path_kind $path]
        if {![dict exists $kinds $kind]} {
            dict set kinds $kind [get_property $path slack]
        }
        if {[get_property $path slack] < 0} {
            lappend failing [get_full_name [get_property $path endpoint]]
        }
    }
    puts "worst $check slack by path: [join [lmap {kind slack} $kinds { format "%s %.1f ps" $kind $slack }] {, }]"
    lappend results "$check WNS $wns ps TNS $tns ps ([llength [lsort -unique $failing]] endpoints)"
    if {$wns < 0} {
        lappend problems "negative $check slack"
    }
}

# PORT SKEW
# The clock arrivals at the port registers are read in the same session and judged apart from the slack.
if {[info exists ::env(PORT_SKEW_REPORT)]} {
    if {[catch {source [file join [file dirname [info script]] port_skew.tcl]} message]} {
        set channel [open $::env(PORT_SKEW_REPORT) w]
        puts $channel "port skew $mode $corner: FAIL, $message"
        close $channel
    }
}

# VERDICT
set summary "flat $mode $corner: [join $results {, }]"
if {[llength $problems]} {
    puts "$summary: FAIL, [join $problems {, }]"
    exit 1
}
puts "$summary: PASS"
