source /opt/signoff/sdc.tcl

# CLOCKS
# A speed grade sets clk_period ahead of this file.
if {![info exists clk_period]} {
    set clk_period 888.889
}
set hclk_period 2500
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays take 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# DRIVE AND LOAD
# Leave the driver out while the hand-off timing views are written (BLOCK_VIEWS set), because the views would
# count its delay into every arc.
if {![info exists ::env(BLOCK_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# WEST EDGE, CARRIER RECOVERY
# 65% of the period, rounded up to a picosecond
set core [at_mean_arrival clk]
set west_delay [expr {ceil(0.65 * $clk_period)}]
set west_inputs [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$core -max $west_delay $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set west_outputs [get_ports {dec_valid[*] dec_data[*]}]
set_output_delay {*}$core -max $west_delay $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# EAST EDGE, FEC
set east_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core -max 400 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# NORTH EDGE, AHB-LITE
# hresetn is released on an hclk edge and resets the hclk domain synchronously, so it is timed as an AHB input.
set host [at_mean_arrival hclk]
set host_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$host -max 1125 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$host -max 1125 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# CORE RESET
# rst_n is asynchronous and only enters through the reset synchronizer and the synchronizer to hclk. Bound it by
# one clk period and drop its hold and removal checks.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TEST PORTS
# The flow leaves scan_en and test_mode free so that shift paths get hold repair. They also reach the hclk
# flops, but are timed on clk alone, so those paths fall under the crossing bound below.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# Chains 0 to 50 shift on clk and chain 51 on hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain <= 50} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$host -max [expr {0.5 * $hclk_period}] [get_ports {scan_in[51]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$host -max [expr {0.5 * $hclk_period}] [get_ports {scan_out[51]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[51]}]

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Every path between them ends on a two-flop synchronizer or reads a register
# that the handshake holds still, so each is bounded by one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
