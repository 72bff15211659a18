# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
