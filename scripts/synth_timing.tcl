foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)

# CHECKS
check_setup -verbose

# PATHS
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# WORST SLACK PER CLOCK
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "worst $::env(TIMING_TOP) $name: no timed path"
        continue
    }
    set slack [[lindex $paths 0] slack]
    puts [format "worst %s %s: setup slack %.1f ps" $::env(TIMING_TOP) $name [sta::time_sta_ui $slack]]
}
report_tns
report_wns
