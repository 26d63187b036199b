# FUNCTIONAL MODE AT 700 PS
set core_period 700
set ring_period 5000

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/mau_top.sdc
