# SCENES
# Hold is repaired at FF while setup is held at SS, so the corners are scenes of one session. Libraries of a
# second corner must not be read without scenes, because the timer would then take the delays of the last one.
# The SS libraries come from the common script.
proc define_lane_scenes {corners} {
    foreach corner $corners {
        if {$corner eq "SS"} {
            continue
        }
        foreach vt {RVT LVT SLVT} {
            read_liberty $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
    }
    foreach corner $corners {
        set names {}
        foreach library [get_libs *] {
            set name [get_name $library]
            if {[string match *_${corner}_* $name] || ![regexp {_(SS|TT|FF)_} $name]} {
                lappend names $name
            }
        }
        define_scene [dict get {SS slow TT typical FF fast} $corner] -liberty $names
    }
}

# CLOCK ARRIVAL
# Rising clock arrival at a pin in one scene, midway between early and late, in ps.
proc pin_clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# FLOW CONSTRAINTS
# The flow leaves scan_en free, so that shift paths get hold repair. Sign-off holds scan_en constant in both modes
# and never times the path from it through the scan output gates to scan_out, so the flow cuts that path too.
proc read_lane_sdc {sdc} {
    read_sdc $sdc
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}
