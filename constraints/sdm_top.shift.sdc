source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clock ports at 100 MHz. They stay asynchronous to each other.
set clk_period 10000
set hclk_period 10000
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE PORTS
set core [at_mean_arrival clk]
set core_delay [expr {0.5 * $clk_period}]
set core_inputs [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$core -max $core_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {dec_valid[*] dec_data[*] llr_valid llr_data[*]}]
set_output_delay {*}$core -max $core_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# HOST PORTS
set host [at_mean_arrival hclk]
set host_delay [expr {0.5 * $hclk_period}]
set host_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$host -max $host_delay $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$host -max $host_delay $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# CORE RESET
# rst_n stays asynchronous to the shift clocks. Bound it by one clk period and drop its hold and removal checks.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TEST PORTS
# scan_en and test_mode also reach the hclk flops. They are timed on clk alone, so those paths fall under the
# crossing bound below.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_delay $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# Chains 0 to 50 shift on clk and chain 51 on hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain <= 50} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $core_delay [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_delay [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$host -max $host_delay [get_ports {scan_in[51]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$host -max $host_delay [get_ports {scan_out[51]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[51]}]

# CLOCK DOMAIN CROSSINGS
# No chain mixes the domains, so the only paths between them are the functional synchronizer and handshake
# paths. Bound each by one clk period and drop the hold check, as in functional mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
