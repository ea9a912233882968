# Shift mode: the scan enable is held high.
set_case_analysis 1 [get_ports scan_en]
