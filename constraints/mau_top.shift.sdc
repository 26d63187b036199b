# SCAN SHIFT MODE
set core_period 10000
set ring_period 10000

# Shift holds the scan enable and the reset bypass on, so every chain shifts through the synchronizers too.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets stay inactive while the chains shift, so the bypass carries no reset into them.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source constraints/mau_top.sdc
