# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64} {
    read_lef $platform_dir/lef/$ram.lef
}

# LIBERTY
# One corner a session: views written with several corners loaded take the slow clock-to-output into the fast
# view. RVT is read first, because it gives the units and holds the port driver BUFx2_ASAP7_75t_R.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only, read at every corner and derated in the SDC.
foreach ram {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$ram.lib
}

# DESIGN SETTINGS
# OpenROAD takes these only once a design is linked or read, so each stage calls this proc after that.
proc set_kit_rules {} {
    # Fractional drives crowd the pin tracks, and DFFHQx4 has no scan twin.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

    source $::platform_dir/setRC.tcl

    # Clock wires are estimated on M5 (19 mohm/um), not at the platform's 51 mohm/um average.
    set_wire_rc -clock -layer M5
}

# LEVEL SETTINGS
# The outline, pin shares and placement settings of the level being built, from LEVEL_SETTINGS (the release
# lane's by default).
proc source_level_settings {default} {
    set file [expr {[info exists ::env(LEVEL_SETTINGS)] ? $::env(LEVEL_SETTINGS) : $default}]
    uplevel #0 [list source $file]
    puts "settings: $file"
}
