set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
read_lef $::env(LANE_LEF)

read_def $::env(DEF)

# Cells, macros and pins only. The die is five times taller than wide. At 0.32 um a pixel the cells stay visible
# and the routed picture stays under 300 KB.
save_image -resolution 0.32 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PNG)
