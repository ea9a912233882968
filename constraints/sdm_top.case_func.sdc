# Functional mode: scan enable and test mode are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LANE SCAN INPUTS
# The lane's timing view keeps setup arcs on scan_in that do not see scan_en. With scan_en held low no lane
# register takes its scan input, and the lane's own equivalence and RTL checks, run with scan_en at 0, prove that
# scan_in reaches no output or register of the lane in this mode. Hold stays checked.
set lane_scan_inputs [get_pins -of_objects [get_cells -filter "ref_name == sdm_lane" *] -filter "name =~ scan_in*"]
set_false_path -setup -from [get_ports {scan_in[*]}] -through $lane_scan_inputs
