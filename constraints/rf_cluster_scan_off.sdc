# Functional mode holds scan_en low, and the shift mode times its paths into the core clock
set_case_analysis 0 [get_ports scan_en]
