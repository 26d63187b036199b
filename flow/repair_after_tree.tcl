# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
source [file join [file dirname [info script]] hold_census.tcl]

# SETUP, THEN HOLD
# Setup binds at the slow corner and hold at the fast one. Hold keeps HOLD_SLACK_MARGIN in hand
# for what flat timing of the whole chip adds.
repair_timing_helper -setup

# The kit's hold buffers HB1xp67 to HB4xp67 are barred with the other fractional-drive cells,
# which keeps them out of port buffering and slew repair. Hold repair alone takes them, since one
# does the work of a chain of two to four BUFx2.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
