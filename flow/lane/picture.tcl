set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl

read_def $::env(DEF)

# Signal wires on M3 to M6, cells and pins, 360 pixels across, so that the routed picture stays under 300 KB.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 360.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PNG)
