lassign $argv level out
file mkdir $out

# LIBRARIES
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# SETTINGS
set_thread_count $::env(THREADS)
# Keep every register under its RTL name and polarity, so that the sign-off RTL check can pair them. Choices whose
# select is unknown before reset are rebuilt where the gates would show x and the RTL a value (hreadyout, hresp,
# dec_i), to keep the four-state gate simulation clean.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms
set_reset_inputs $::env(SYNTH_RESETS)
# Aim at 90% of the period. The lane is a crossbar that is limited by wire, and placement, the clock tree and
# hold repair take the rest.
set_layout_estimate -figures {aim 0.9}

# DESIGN
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $level {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/synth_stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out/synth_electrical.txt
write_register_record $out/synth_registers.tsv

# FLOP CHECKS
# Scan flops have no asynchronous reset, so only the reset synchronizer's flops may have one.
set async_flops [lmap cell [get_cells -filter {ref_name =~ DFFASR*}] { get_full_name $cell }]
set stray_flops $async_flops
foreach pattern $::env(SYNTH_ASYNC_FLOPS) {
    set stray_flops [lsearch -all -inline -not -glob $stray_flops $pattern]
}
puts "asynchronous-reset flops: [llength $async_flops]"
if {[llength $stray_flops]} {
    puts stderr "Error: flops with an asynchronous reset outside the reset synchronizer: [lrange $stray_flops 0 9]"
    exit 1
}
set flops [get_cells -filter {ref_name =~ DFF*}]
set without_twin [lsearch -all -inline -not -regexp [lmap cell $flops { get_property $cell ref_name }] {^DFF(HQN|ASRHQN)x}]
if {[llength $without_twin]} {
    puts stderr "Error: flops without a scan twin: [lsort -unique $without_twin]"
    exit 1
}

write_netlist $out/synth.v
