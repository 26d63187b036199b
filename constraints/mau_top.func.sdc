# FUNCTIONAL MODE
set core_period 943
set ring_period 5000

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/mau_top.sdc
