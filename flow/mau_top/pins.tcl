# TOP PINS
# Ingress on the west edge at the heights of u_stage0's lane inputs, egress on the east edge at
# the heights of u_stage3's lane outputs, so each lane bit runs straight across the die. Ring,
# clocks, resets and test on the north edge. None on the south edge, which faces the MAC.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

source [file join [file dirname [info script]] .. pin_tracks.tcl]

# Height of a stage pin in the top, in microns.
proc stage_pin_height { block stage pin_name } {
  set iterm [[$block findInst $stage] findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "$stage has no pin $pin_name"
  }
  set box [$iterm getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits] }]
}

# Takes the free track nearest to each wanted height, in the order given.
proc nearest_tracks { wanted tracks } {
  set taken [dict create]
  set chosen {}
  foreach y $wanted {
    set best ""
    foreach track $tracks {
      if { [dict exists $taken $track] } {
        continue
      }
      if { $best == "" || abs($track - $y) < abs($best - $y) } {
        set best $track
      }
    }
    dict set taken $best 1
    lappend chosen $best
  }
  return $chosen
}

# WEST AND EAST EDGES
# Each data bit sits at the height of its stage pin, so it runs straight across the die. The
# valid and ready pins of both lanes sit together in the middle of each edge's data pins, where
# the ingress skid and the egress row control are placed: ing_ready is combinational from
# registers of the issue section and has only the output budget for its way to the pin. They
# take their tracks first, and the data bits the nearest tracks left.
proc middle_height { block stage prefix } {
  set heights {}
  foreach lane {0 1} {
    for { set bit 0 } { $bit < 256 } { incr bit } {
      lappend heights [stage_pin_height $block $stage "$prefix$lane\[$bit\]"]
    }
  }
  set heights [lsort -real $heights]
  return [lindex $heights [expr { [llength $heights] / 2 }]]
}

set west_middle [middle_height $block u_stage0 in_data]
set east_middle [middle_height $block u_stage3 out_data]
set west_pins {}
set west_heights {}
set east_pins {}
set east_heights {}
foreach lane {0 1} {
  lappend west_pins "ing_valid\[$lane\]" "ing_ready\[$lane\]"
  lappend west_heights $west_middle $west_middle
  lappend east_pins "egr_valid\[$lane\]" "egr_ready\[$lane\]"
  lappend east_heights $east_middle $east_middle
}
foreach lane {0 1} {
  for { set bit 0 } { $bit < 256 } { incr bit } {
    lappend west_pins "ing_data$lane\[$bit\]"
    lappend west_heights [stage_pin_height $block u_stage0 "in_data$lane\[$bit\]"]
    lappend east_pins "egr_data$lane\[$bit\]"
    lappend east_heights [stage_pin_height $block u_stage3 "out_data$lane\[$bit\]"]
  }
}

set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set tracks [free_tracks $block M4 $core_bottom $core_top]
set size [pin_size M4]
set die_left [expr { [$die xMin] / double($dbu) + [lindex $size 0] / 2 }]
set die_right [expr { [$die xMax] / double($dbu) - [lindex $size 0] / 2 }]
foreach name $west_pins y [nearest_tracks $west_heights $tracks] {
  place_pin -pin_name $name -layer M4 -location [list $die_left $y] -pin_size $size
}
foreach name $east_pins y [nearest_tracks $east_heights $tracks] {
  place_pin -pin_name $name -layer M4 -location [list $die_right $y] -pin_size $size
}

# NORTH EDGE
# West to east: the ring node's pins over the west region, where the node sits, then the test
# controls and the core reset, and each stage's four scan chains over that stage. The core clock
# enters over the channel between the second and third stages, in the middle of the registers
# that its tree reaches, so the tree starts where its branches split.
set size [pin_size M5]
set die_top [expr { [$die yMax] / double($dbu) - [lindex $size 1] / 2 }]
proc place_north { block names west east size die_top } {
  foreach name $names x [spread $names [free_tracks $block M5 $west $east]] {
    place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size $size
  }
}

set stage0 [[$block findInst u_stage0] getBBox]
set region_west [expr { [$core xMin] / double($dbu) }]
set region_east [expr { [$stage0 xMin] / double($dbu) }]
set region_middle [expr { ($region_west + $region_east) / 2 }]
place_north $block [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in 16] \
  ring_out_valid [bus_bits ring_out 16] scan_ring_in scan_ring_out] \
  [expr { $region_west + 5 }] [expr { $region_middle - 2 }] $size $die_top
place_north $block { test_mode scan_en core_rst_n } \
  [expr { $region_middle + 2 }] [expr { $region_east - 5 }] $size $die_top

set stage1 [[$block findInst u_stage1] getBBox]
set stage2 [[$block findInst u_stage2] getBBox]
place_pin -pin_name core_clk -layer M5 -pin_size $size \
  -location [list [expr { ([$stage1 xMax] + [$stage2 xMin]) / 2.0 / $dbu }] $die_top]

foreach stage { 0 1 2 3 } {
  set box [[$block findInst u_stage$stage] getBBox]
  set width [$box getDX]
  set names {}
  foreach chain { 0 1 2 3 } {
    lappend names "scan_in\[[expr { 4 * $stage + $chain }]\]"
  }
  foreach chain { 0 1 2 3 } {
    lappend names "scan_out\[[expr { 4 * $stage + $chain }]\]"
  }
  place_north $block $names [expr { ([$box xMin] + $width / 3.0) / $dbu }] \
    [expr { ([$box xMin] + 2 * $width / 3.0) / $dbu }] $size $die_top
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "top pins left unplaced: $unplaced"
}
