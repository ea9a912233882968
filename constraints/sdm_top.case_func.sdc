# Functional mode: scan enable and test mode are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]
