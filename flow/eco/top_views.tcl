source [file join [file dirname [file normalize [info script]]] top_lanes.tcl]

# SAVE
# Nothing of the top changes, so its routed database is kept as it is, now read with the revision's lane.
write_db $build_dir/4_route.odb
