# Bad input for the case paths: scan_en held high in the functional mode,
# which turns off the functional D checks of every scan flop.
set_case_analysis 1 [get_ports scan_en]
