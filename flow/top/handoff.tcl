source [file join [file dirname [file normalize [info script]]] views.tcl]

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir

read_db $build_dir/4_route.odb
set_kit_rules

# LAYOUT VIEW
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/sdm_top.lef
    write_verilog $handoff_dir/sdm_top.v
}

# TIMING VIEW
# One corner a session, so that the fast view keeps the fast clock-to-output. The SDC leaves out its driving
# cells under BLOCK_VIEWS, which would else be counted into every arc.
set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built 1
read_sdc [file rootname $sdc].case_func.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set view_name sdm_top_[string tolower $corner]
write_timing_model -library_name $view_name $handoff_dir/$view_name.lib
