source /opt/signoff/sdc.tcl

# CLOCK
# A speed grade sets clk_period and sym_valid_tree ahead of this file. Every budget below follows from them.
if {![info exists clk_period]} {
    set clk_period 888.889
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays take 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# DRIVE AND LOAD
# Leave the driver out while the block's timing views are written (BLOCK_VIEWS set), because the views would
# count its delay into every arc.
if {![info exists ::env(BLOCK_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# WEST EDGE, CARRIER RECOVERY
# The top's budget (65% of the period, rounded up) plus 40 ps for its port buffer and the skew between the top's
# and the lane's registers.
set core [at_mean_arrival clk]
set west_top [expr {ceil(0.65 * $clk_period)}]
set west_delay [expr {$west_top + 40}]
set west_inputs [get_ports {sym_i[*] sym_q[*]}]
set_input_delay {*}$core -max $west_delay $west_inputs
set_input_delay {*}$core -min 0 $west_inputs

# sym_valid reaches all four lanes from one pin through the top's repeater tree, which takes up to sym_valid_tree
# past the top's budget at SS and at least 30 ps at every corner. The lane is budgeted with both, so that hold repair leaves its path unpadded.
if {![info exists sym_valid_tree]} {
    set sym_valid_tree 110
}
set_input_delay {*}$core -max [expr {$west_top + $sym_valid_tree}] [get_ports sym_valid]
set_input_delay {*}$core -min 30 [get_ports sym_valid]
set west_outputs [get_ports {dec_valid dec_i[*] dec_q[*]}]
set_output_delay {*}$core -max $west_delay $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# EAST EDGE, FEC
# The top's 400 ps plus the same 40 ps.
set east_outputs [get_ports {llr_valid llr[*]}]
set_output_delay {*}$core -max 440 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# NORTH EDGE, TOP REGISTERS ACROSS THE CHANNELS
# Half the period each side. The top needs about 330 ps of it to reach lane 3: 108 ps clock to output, 175 ps
# of repeated M7 over three lanes and 40 ps for the taps and skew.
set north_delay [expr {0.5 * $clk_period}]
set north_inputs [get_ports {tbl_we tbl_busy tbl_addr[*] tbl_coord[*] tbl_label[*] scale[*] rst_n spare_in[*]}]
set_input_delay {*}$core -max $north_delay $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set north_outputs [get_ports {err_valid err_dist[*]}]
set_output_delay {*}$core -max $north_delay $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $north_delay $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $north_delay [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
