set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

read_def $::env(DEF)

# Signal wires on M3 and up, cells and pins, about 400 pixels across (PIXELS), so that a picture stays under
# 300 KB.
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 400}]
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / double($pixels)}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PNG)
