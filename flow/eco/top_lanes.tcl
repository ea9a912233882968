source [file join [file dirname [file dirname [file normalize [info script]]]] top views.tcl]

# LANE ABSTRACT
# read_db replaces every library read so far, so the revision's lane abstract is taken down before it and held
# against the master that the routed top carries. The top's cells and wires stay valid only if the two agree in
# size, pins and obstructions.
proc box_text {box} {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? [[$box getTechVia] getName] : [$layer getName]}]
    return [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc master_abstract {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [box_text $box]
            }
        }
        dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    set obstructions [lsort [lmap box [$master getObstructions] {box_text $box}]]
    return [dict create size [list [$master getWidth] [$master getHeight]] pins $pins obstructions $obstructions]
}

set lane_master [[ord::get_db] findMaster sdm_lane]
if {$lane_master eq "NULL"} {
    error "top_lanes: $lane_lef holds no sdm_lane"
}
set revision [master_abstract $lane_master]

# ROUTED TOP
set start_dir $::env(ECO_START)
set start_db $start_dir/4_route.odb
read_db $start_db
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sdm_lane"} {
        lappend lanes $inst
    }
}
if {[llength $lanes] != 4} {
    error "top_lanes: $start_db has [llength $lanes] lanes"
}
set routed [master_abstract [[lindex $lanes 0] getMaster]]

foreach key {size obstructions} {
    if {[dict get $revision $key] ne [dict get $routed $key]} {
        error "top_lanes: the lane's $key in $lane_lef differs from $start_db"
    }
}
set revision_pins [dict get $revision pins]
set routed_pins [dict get $routed pins]
foreach pin [lsort -unique [concat [dict keys $revision_pins] [dict keys $routed_pins]]] {
    if {![dict exists $revision_pins $pin] || ![dict exists $routed_pins $pin]} {
        error "top_lanes: pin $pin of the lane is in only one of $lane_lef and $start_db"
    }
    if {[dict get $revision_pins $pin] ne [dict get $routed_pins $pin]} {
        error "top_lanes: pin $pin of the lane differs between $lane_lef and $start_db"
    }
}
puts "top_lanes: [llength $lanes] lanes, [dict size $revision_pins] pins and\
    [llength [dict get $revision obstructions]] obstructions equal to $lane_lef"
