set skew_lines {}
set skew_problems {}
set skew_results {}

proc skew_line {text} {
    global skew_lines
    puts $text
    lappend skew_lines $text
}

# Midway between the early and the late arrival of the rising edge, as the port budgets count it.
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# REGISTER ARRIVALS
# Clock gates and SRAMs are no sinks of the tree and are left out.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set gate 1
        }
    }
    if {$gate} continue
    set arrival [clock_arrival $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$arrival eq "" || [llength $clocks] != 1} {
        lappend skew_problems "no single clock arrival at [get_full_name $pin]"
        continue
    }
    dict set arrivals [lindex $clocks 0] [get_full_name $pin] $arrival
}

# PORT REGISTERS
# Scan, test and reset ports reach nearly every register and are left out.
set skipped [lmap port [get_ports {clk hclk rst_n scan_en test_mode scan_in[*] scan_out[*]}] { get_full_name $port }]
set port_registers {}
foreach port [get_ports *] {
    if {[get_full_name $port] in $skipped} continue
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -flat -endpoints_only]
    } else {
        set ends [get_fanin -to $port -flat -startpoints_only]
    }
    foreach end $ends {
        if {[$end is_top_level_port]} continue
        foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
            set name [get_full_name $pin]
            dict for {clock times} $arrivals {
                if {[dict exists $times $name]} {
                    dict set port_registers $clock $name [dict get $times $name]
                }
            }
        }
    }
}
if {![dict size $port_registers]} {
    lappend skew_problems "no register found on a port path"
}

# SKEW BY CLOCK
# Each port register must lie within 5% of the period or 30 ps of the clock's mean arrival over all its
# registers, whichever is larger.
skew_line "port registers, $mode $corner"
skew_line [format "%-6s %9s %8s %10s %8s %8s %10s %8s  %s" clock registers "mean ps" "port regs" "min ps" "max ps" \
    "offset ps" "limit ps" "farthest register"]
dict for {clock times} $port_registers {
    set clock_mean [mean [dict values [dict get $arrivals $clock]]]
    set limit [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    set offset 0.0
    set farthest ""
    set over 0
    dict for {name time} $times {
        set distance [expr {abs($time - $clock_mean)}]
        if {$distance > $offset} {
            set offset $distance
            set farthest $name
        }
        if {$distance > $limit} {
            incr over
        }
    }
    set values [dict values $times]
    skew_line [format "%-6s %9d %8.1f %10d %8.1f %8.1f %10.1f %8.1f  %s" $clock [dict size [dict get $arrivals $clock]] \
        $clock_mean [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $offset $limit \
        $farthest]
    lappend skew_results [format "%s %.1f ps of %.1f" $clock $offset $limit]
    if {$over} {
        lappend skew_problems [format "%d %s registers beyond %.1f ps of the mean" $over $clock $limit]
    }
}

# LANES
# The clock pin column is the arrival at the cells that the lane's clk port drives, the insertion columns cover
# every register of the lane.
skew_line ""
skew_line [format "%-8s %10s %13s %13s %10s %13s %12s" lane "port regs" "port mean ps" "clock pin ps" registers \
    "insertion ps" "range ps"]
set clk_ports [expr {[dict exists $port_registers clk] ? [dict get $port_registers clk] : {}}]
set clk_all [expr {[dict exists $arrivals clk] ? [dict get $arrivals clk] : {}}]
set lane_means {}
foreach lane $lanes {
    set prefix "[get_full_name $lane]/"
    set port_times [dict values [dict filter $clk_ports key $prefix*]]
    set all_times [dict values [dict filter $clk_all key $prefix*]]
    set root_times {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet ${prefix}clk] -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend root_times $arrival
        }
    }
    if {![llength $port_times] || ![llength $all_times] || ![llength $root_times]} {
        lappend skew_problems "no clock arrival in [get_full_name $lane]"
        continue
    }
    lappend lane_means [mean $port_times]
    skew_line [format "%-8s %10d %13.1f %13.1f %10d %13.1f %5.1f-%.1f" [get_full_name $lane] [llength $port_times] \
        [mean $port_times] [mean $root_times] [llength $all_times] [mean $all_times] \
        [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times]]
}
if {[llength $lane_means]} {
    set spread [expr {[tcl::mathfunc::max {*}$lane_means] - [tcl::mathfunc::min {*}$lane_means]}]
    lappend skew_results [format "lanes %.1f ps apart" $spread]
}

# VERDICT
set skew_verdict [expr {[llength $skew_problems] ? "FAIL, [join $skew_problems {, }]" : "PASS"}]
skew_line ""
skew_line "port skew $mode $corner: [join $skew_results {, }]: $skew_verdict"
set channel [open $::env(PORT_SKEW_REPORT) w]
puts $channel [join $skew_lines \n]
close $channel
