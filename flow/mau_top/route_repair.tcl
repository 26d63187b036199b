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

# ROUTER MARKERS
# The routes that the repair changed are routed again in small windows, which can leave a marker
# where two of them end side by side. Such markers are mended here. Where that fails, every signal
# net with wire within 2 um of a marker loses its wire, and the router routes these again among the
# others. In the strip revision such a marker sat in an SRAM's pin halo, where a wire to the lower
# bank passed the upper bank's pins, and rerouting only the two nets that it named moved it back.
proc marker_boxes { marker_file } {
  detailed_route -check_only -output_drc $marker_file
  set report [open $marker_file]
  set text [read $report]
  close $report
  return [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
}

set markers [finish_route]
set marker_file $::env(REPORTS_DIR)/route_repair_markers.rpt
for { set round 1 } { $markers > 0 && $round <= 3 } { incr round } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr { 2 * $round * $dbu }]
  set windows {}
  foreach { match x1 y1 x2 y2 } [marker_boxes $marker_file] {
    lappend windows [list [expr { round($x1 * $dbu) - $reach }] [expr { round($y1 * $dbu) - $reach }] \
      [expr { round($x2 * $dbu) + $reach }] [expr { round($y2 * $dbu) + $reach }]]
  }
  set ripped 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if { [$box xMin] <= $wx2 && [$box xMax] >= $wx1 && [$box yMin] <= $wy2 && [$box yMax] >= $wy1 } {
        odb::dbWire_destroy $wire
        incr ripped
        break
      }
    }
  }
  puts "Route repair: $markers markers, $ripped nets within [expr { 2 * $round }] um routed again"
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $marker_file
  set markers [finish_route]
}
puts "Route repair: $markers router markers left"
