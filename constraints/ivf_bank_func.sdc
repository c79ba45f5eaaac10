# FUNCTIONAL MODE
# Scan enable and test mode are held low in mission mode, so only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ivf_bank.sdc]
