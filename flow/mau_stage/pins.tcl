# STAGE PINS
# Lane inputs on the west edge and lane outputs on the east edge share their heights, so the
# top joins abutting stages with straight wires. Pins go on M6 above the macros' obstructions,
# on tracks clear of the supply straps. Clock, reset, freeze, release and scan pins sit on the
# north edge on M5.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

source [file join [file dirname [info script]] .. pin_tracks.tcl]

# LANE PINS, WEST AND EAST
# Control bits at the south end, then the two lanes' data bits interleaved.
set lane_names {}
foreach bit {0 1} {
  lappend lane_names "valid\[$bit\]" "token\[$bit\]"
}
for { set bit 0 } { $bit < 256 } { incr bit } {
  lappend lane_names "data0\[$bit\]" "data1\[$bit\]"
}

set heights [spread $lane_names \
  [free_tracks $block M6 [expr { [$core yMin] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]]
set size [pin_size M6]
set die_left [expr { [$die xMin] / double($dbu) + [lindex $size 0] / 2 }]
set die_right [expr { [$die xMax] / double($dbu) - [lindex $size 0] / 2 }]
foreach name $lane_names y $heights {
  place_pin -pin_name in_$name -layer M6 -location [list $die_left $y] -pin_size $size
  place_pin -pin_name out_$name -layer M6 -location [list $die_right $y] -pin_size $size
}

# CONTROL PINS, NORTH
# Over the middle third of the edge: release towards the west, where the scoreboard is, and
# freeze towards the east, where the egress is.
set north_names [concat [bus_bits scan_in 4] [bus_bits release_out 2] \
  core_rst_n core_clk scan_en freeze [bus_bits scan_out 4]]
set width [expr { ([$core xMax] - [$core xMin]) / double($dbu) }]
set west [expr { [$core xMin] / double($dbu) + $width / 3 }]
set east [expr { [$core xMin] / double($dbu) + 2 * $width / 3 }]
set size [pin_size M5]
set die_top [expr { [$die yMax] / double($dbu) - [lindex $size 1] / 2 }]
foreach name $north_names x [spread $north_names [free_tracks $block M5 $west $east]] {
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size $size
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "stage pins left unplaced: $unplaced"
}
