# STAGES
# u_stage0 to u_stage3 from west to east along the south core edge, after the west region,
# with channels of STAGE_CHANNEL between them. Each stage's halo covers half of each channel, so
# the channels get no rows and no M5 or M6 straps: they carry the lane buses straight across on
# M6, and rows that narrow would get no taps. The halo also reaches STAGE_NORTH_HALO over the
# stage's north edge, whose pins are small M5 shapes: without it the top's M5 straps ended on
# some of them and the router, denied M5, shorted M6 into the stage.

set west_region $::env(TOP_WEST_REGION)
set channel $::env(STAGE_CHANNEL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]

set stage_names {}
set queue_banks [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name == "mau_stage" } {
    lappend stage_names [$inst getName]
  } elseif { [[$inst getMaster] isBlock] } {
    # Replay banks: the name holds the lane's queue, u_queue0 or u_queue1.
    if { ![regexp {u_queue([01])} [$inst getName] -> lane] } {
      error "macro [$inst getName] belongs to no replay queue"
    }
    dict lappend queue_banks $lane [$inst getName]
  }
}

set x [expr { $core_left + $west_region }]
foreach name [lsort -dictionary $stage_names] {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  set half_channel [expr { round($channel / 2 * $dbu) }]
  set north_halo [expr { round($::env(STAGE_NORTH_HALO) * $dbu) }]
  odb::dbBox_create $inst $half_channel 0 $half_channel $north_halo
  set x [expr { $x + [[$inst getMaster] getWidth] / double($dbu) + $channel }]
}

# REPLAY SRAMS
# Two columns in the west region, one per lane's queue, from the south core edge, with the issue
# logic between them. Lane 0's column is mirrored so that its pins face east, lane 1's keeps
# its pins on the west. A strip of 20 um west of the first column takes the ingress registers,
# and one of 20 um east of the second column the issue registers that drive u_stage0. Both are
# wide enough for taps.
set ingress_strip 20.0
set issue_strip 20.0
set macro_gap [expr { 2 * $::env(MACRO_ROWS_HALO_Y) }]

foreach lane {0 1} {
  if { ![dict exists $queue_banks $lane] } {
    error "no SRAMs found for replay queue $lane"
  }
  set bottom $core_bottom
  foreach name [lsort -dictionary [dict get $queue_banks $lane]] {
    set master [[$block findInst $name] getMaster]
    set width [expr { [$master getWidth] / double($dbu) }]
    if { $lane == 0 } {
      set left [expr { $core_left + $ingress_strip }]
      set orientation MY
    } else {
      set left [expr { $core_left + $west_region - $issue_strip - $width }]
      set orientation R0
    }
    place_macro -macro_name $name -location [list $left $bottom] -orientation $orientation
    set bottom [expr { $bottom + [$master getHeight] / double($dbu) + $macro_gap }]
  }
}

