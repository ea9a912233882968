# Shift mode: scan enable and test mode are held high, which also hands both resets straight to the pins.
set_case_analysis 1 [get_ports {scan_en test_mode}]
