# TIMING ON THE ROUTED WIRES
# Global routes only estimate the clock wires and the short paths from the ports and into the
# SRAMs, so hold is repaired once more on extracted parasitics, with the constraints read again
# so that the port budgets count from the routed tree's mean arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min
