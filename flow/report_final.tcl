# ROUTED TIMING AND UTILIZATION
# The extracted parasitics are read for each corner alone, as sign-off reads them: read once
# for all corners, they left fast-corner hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 200 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 200 -format end >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
