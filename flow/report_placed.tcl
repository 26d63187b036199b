# PLACED TIMING AND UTILIZATION
# Setup at the slow corner on placement parasitics, with the SDC's derates and uncertainty.
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay max -scenes slow -group_path_count 200 -format end >> $report
report_tns -max -digits 1
report_wns -max -digits 1
report_design_area
