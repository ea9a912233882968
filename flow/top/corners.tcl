# SCENES
# Setup is held at SS while hold is repaired at FF, so the corners are scenes of one session. Each scene takes
# the kit's libraries of its corner, the SRAMs' typical view and the lane's timing view of that corner, which
# lies beside the view that views.tcl read. The SS libraries come from the common script.
proc define_top_scenes {corners} {
    set view_dir [file dirname $::lane_lib]
    foreach corner $corners {
        if {$corner eq $::corner} {
            continue
        }
        foreach vt {RVT LVT SLVT} {
            read_liberty $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        read_liberty $view_dir/sdm_lane_[string tolower $corner].lib
    }
    foreach corner $corners {
        set names {}
        foreach library [get_libs *] {
            set name [get_name $library]
            if {[string match *_${corner}_* $name] || [string match fakeram_* $name]
                    || $name eq "sdm_lane_[string tolower $corner]"} {
                lappend names $name
            }
        }
        define_scene [dict get {SS slow TT typical FF fast} $corner] -liberty $names
    }
}

# CLOCK ARRIVAL
# Rising arrival of a clock at a pin in one scene, midway between early and late, in ps.
proc pin_clock_arrival {pin scene {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $scene: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# LANE INSERTION DELAY
# The tree inside a lane, as its timing view gives it for a rising edge at the slew on its clock pin, midway
# between the min and max clock tree paths. The timer has no command that prints this delay for one pin.
proc lane_insertion {scene slew} {
    set corner [dict get {slow SS typical TT fast FF} $scene]
    set file [file dirname $::lane_lib]/sdm_lane_[string tolower $corner].lib
    if {![info exists ::lane_view_text($file)]} {
        set channel [open $file]
        set ::lane_view_text($file) [read $channel]
        close $channel
    }
    set text $::lane_view_text($file)
    set delays {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
        if {![regexp $pattern $text -> template values]} {
            error "lane_insertion: no ${kind}_clock_tree_path in $file"
        }
        set index_pattern [format {lu_table_template\(%s\) \{\s*variable_1 : \w+;\s*index_1\("([^"]+)"\)} $template]
        if {![regexp $index_pattern $text -> slews]} {
            error "lane_insertion: no template $template in $file"
        }
        lappend delays [interpolate [split $slews ,] [split $values ,] $slew]
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc interpolate {xs ys x} {
    set last [expr {[llength $xs] - 2}]
    for {set index 0} {$index < $last && $x > [lindex $xs [expr {$index + 1}]]} {incr index} {}
    set x0 [lindex $xs $index]
    set x1 [lindex $xs [expr {$index + 1}]]
    set y0 [lindex $ys $index]
    set y1 [lindex $ys [expr {$index + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# TOP REGISTERS
# Clock pins of the top's own registers on clk, and the mean of their clk arrival in one scene.
proc top_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {![get_property [get_property $pin instance] is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc top_register_mean {scene} {
    set arrivals [lmap pin [top_register_pins] {pin_clock_arrival $pin $scene}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Arrival of clk at a lane's registers, its pin plus its own insertion, less the mean of the top's registers.
proc lane_offset {lane scene mean} {
    set pin [get_pins $lane/clk]
    return [expr {[pin_clock_arrival $pin $scene] + [lane_insertion $scene [get_property $pin slew_max]] - $mean}]
}

# CLOCK TREE REPORT
# Arrival of clk at the lane pins, the lanes' own insertion on top of it, and the spread of the top's registers,
# for each scene. A lane is balanced when its pin plus its insertion meets the mean of the top's registers.
# Returns scene, sink and offset from that mean for each lane and SRAM.
proc report_clock_balance {scenes channel} {
    set offsets {}
    set top_pins [top_register_pins]
    foreach scene $scenes {
        set arrivals [lsort -real [lmap pin $top_pins {pin_clock_arrival $pin $scene}]]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set lines [list [format "%-8s top registers %d, clk %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $scene \
            [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]]
        foreach lane [get_cells -filter "ref_name == sdm_lane" *] {
            set pin [get_pins [get_full_name $lane]/clk]
            set arrival [pin_clock_arrival $pin $scene]
            set inside [lane_insertion $scene [get_property $pin slew_max]]
            set offset [expr {$arrival + $inside - $mean}]
            lappend offsets $scene [get_full_name $lane] $offset
            set text "%-8s %-8s pin %.1f ps, inside %.1f ps, registers %.1f ps, %+.1f ps from the top"
            lappend lines [format $text $scene [get_full_name $lane] $arrival $inside [expr {$arrival + $inside}] \
                $offset]
        }
        foreach sram [get_cells -filter "ref_name =~ fakeram_*" *] {
            set arrival [pin_clock_arrival [get_pins [get_full_name $sram]/clk] $scene]
            lappend offsets $scene [get_full_name $sram] [expr {$arrival - $mean}]
            lappend lines [format "%-8s %s clk %.1f ps, %+.1f ps from the top" $scene [get_full_name $sram] \
                $arrival [expr {$arrival - $mean}]]
        }
        set host [lsort -real [lmap pin [all_registers -clock hclk -edge_triggered -clock_pins] {
            pin_clock_arrival $pin $scene hclk}]]
        lappend lines [format "%-8s hclk registers %d, %.1f to %.1f ps, skew %.1f ps" $scene [llength $host] \
            [lindex $host 0] [lindex $host end] [expr {[lindex $host end] - [lindex $host 0]}]]
        foreach line $lines {
            puts $line
            puts $channel $line
        }
    }
    return $offsets
}

# FLAT REFERENCE
# Flat timing counts the port budgets from the mean of all registers, which the lanes' registers dominate. Where
# the lanes are clocked before the top's registers at FF, the core-clock inputs' minimum delay is moved to the
# lanes' mean less a margin, so that hold repair pads them for flat timing as well. Takes the lanes' offsets from
# the top's registers at FF.
proc set_inputs_from_lane_mean {lane_offsets margin} {
    set shift [expr {min(0.0, [tcl::mathop::+ {*}$lane_offsets] / [llength $lane_offsets]) - $margin}]
    set inputs [list sym_valid {sym_data[*]} scan_en test_mode]
    for {set chain 0} {$chain <= 50} {incr chain} {
        lappend inputs "scan_in\[$chain\]"
    }
    set_input_delay {*}[at_mean_arrival clk] -min $shift [get_ports $inputs]
    puts [format "flat reference: core-clock inputs at %.1f ps from the top's registers for hold" $shift]
}
