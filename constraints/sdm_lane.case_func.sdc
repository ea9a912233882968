# Functional mode: the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]
