# START
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# Each corner reads the parasitics alone, as sign-off does. Read once for both, they put fast-corner
# hold 25 ps off.
proc report_slack { stage spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "ECO timing of the $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# TIMING OF THE START
report_slack start $::env(RESULTS_DIR)/$::env(ECO_START_SPEF)

# EDITS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
source [file join [file dirname [info script]] r28_edits.tcl]

# ROUTING OF THE TOUCHED NETS
dict for { name net } $touched_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/eco_route_drc.rpt -verbose 1
set drc_report [open $reports/eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "ECO routing: [dict size $touched_nets] nets routed again, $violations violations left"
if { $violations > 0 } {
  error "r28 eco: $violations routing violations left, see $reports/eco_route_drc.rpt"
}
check_antennas -report_file $reports/eco_antennas.rpt

# TIMING OF THE CHANGE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_routed.spef
report_slack change $::env(OBJECTS_DIR)/eco_routed.spef
set new_names {}
dict for { name change } $net_changes {
  if { [dict get $change note] != "" } {
    lappend new_names $name
  }
}
set new_nets [get_nets $new_names]
set timing_report $reports/eco_timing.rpt
report_checks -through $new_nets -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $timing_report
report_checks -through $new_nets -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $timing_report
report_checks -through $new_nets -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -through $new_nets -path_delay min -scenes fast -group_path_count 20 -format end

# CHANGE LIST
set lines [list [join {record name cell cluster became signal reach_um added removed} "\t"]]
foreach row $spare_rows {
  lassign $row inst cell cluster became signal reach
  lappend lines [join [list spare $inst $cell $cluster $became $signal $reach - -] "\t"]
}
dict for { name change } $net_changes {
  set note [dict get $change note]
  lappend lines [join [list net $name - - [expr { $note == "" ? "rewired" : $note }] - - \
    [expr { [llength [dict get $change added]] ? [join [dict get $change added] ,] : "-" }] \
    [expr { [llength [dict get $change removed]] ? [join [dict get $change removed] ,] : "-" }]] "\t"]
}
set handle [open $::env(RESULTS_DIR)/eco_changes.tsv w]
puts $handle [join $lines "\n"]
close $handle

# RESULT
# Written as the fill step's output, so that the flow's own final report and GDS merge make 6_final.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
