# TOP OUTLINE
# The four stages stand in a row along the south core edge with channels between them. West of
# them a region holds ingress, hashes, scoreboard, issue logic and the replay SRAMs, east of them
# a region holds the egress FIFOs. Width: west region + 4 stages + 3 channels + east region.
# Height: a third of the width, but at least enough that the stages and a north band of wires
# stay below the north tenth, which the strip revision gives up.
#
# With the routed stage of 109.512 x 170.1 um:
#   width   135 + 4 x 109.512 + 3 x 8 + 25 = 622.048 um, so 11,520 sites = 622.080 um of core
#           and 624.240 um of die
#   height  624.240 / 3 = 208.08 um, so 763 rows = 206.01 um of core and 208.17 um of die
#   strip   the north tenth starts at 187.35 um and the stages end at 171.18 um, which leaves a
#           north band of 16.2 um after the strip

set west_region $::env(TOP_WEST_REGION)
set east_region $::env(TOP_EAST_REGION)
set channel $::env(STAGE_CHANNEL)
set north_band 16.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

set stages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mau_stage" } {
    lappend stages $inst
  }
}
if { [llength $stages] != 4 } {
  error "expected four stages, found [llength $stages]"
}
set stage_master [[lindex $stages 0] getMaster]
set stage_width [expr { [$stage_master getWidth] / double($dbu) }]
set stage_height [expr { [$stage_master getHeight] / double($dbu) }]

set margin $::env(CORE_MARGIN)
set core_width [expr { $west_region + 4 * $stage_width + 3 * $channel + $east_region }]
set core_width [expr { ceil($core_width / $site_width - 1e-6) * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { max($die_width / 3, ($margin + $stage_height + $north_band) / 0.9) }]
set rows [expr { int(ceil(($die_height - 2 * $margin) / $row_height - 1e-6)) }]
set core_height [expr { $rows * $row_height }]
set die_height [expr { $core_height + 2 * $margin }]

# STRIP REVISION
# The die ends at the base revision's north tenth, in whole rows, and everything else stays.
if { $::env(FLOW_VARIANT) == "strip" } {
  set rows [expr { int(floor((0.9 * $die_height - 2 * $margin) / $row_height + 1e-6)) }]
  set core_height [expr { $rows * $row_height }]
  set die_height [expr { $core_height + 2 * $margin }]
}

set ::env(CORE_AREA) [list $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

puts [format "Top outline: stage %.3f x %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $stage_width $stage_height $die_width $die_height [expr { $die_width / $die_height }]]
puts [format "Top outline: stages end at %.3f um, north tenth from %.3f um" \
  [expr { $margin + $stage_height }] [expr { 0.9 * $die_height }]]

# LOGIC AS SYNTHESIZED
# Repairs size, buffer and move cells but keep the synthesized logic and pin order. With logic
# rebuilt in the ingress hashes and skid, the proof of the routed netlist against the RTL left
# 139 registers undecided.
set_opt_config -keep_logic 1
