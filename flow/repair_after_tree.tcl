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
repair_timing_helper -hold

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
