# SCAN SHIFT MODE
set core_period 10000

# Shift holds the scan enable on, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

source constraints/mau_stage.sdc
