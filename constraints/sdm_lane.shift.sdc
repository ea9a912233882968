source /opt/signoff/sdc.tcl

# CLOCK
set clk_period 10000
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

# ALL PORTS
set core [at_mean_arrival clk]
set port_delay [expr {0.5 * $clk_period}]
set_input_delay {*}$core -max $port_delay [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
# sym_valid comes through the top's repeater tree in this mode too, so it keeps the functional minimum.
set_input_delay {*}$core -min 30 [get_ports sym_valid]
set_output_delay {*}$core -max $port_delay [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
