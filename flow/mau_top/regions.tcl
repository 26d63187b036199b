# NORTH BAND
# The ring node and the command unit stand in the north band over the two western stages. There
# the command's path to the issue unit, the completion's path from the egress at the east end and
# the crossing between them are each about half the die long. Left free, the placer pulled the
# completion registers to the east end and the ring node after them, so the completion crossing
# and the reads of the top registers crossed the whole die in one cycle. Only the registers are
# held in the band, and their logic follows them. The flow key mask and the ingress hold stay
# out of it, beside the ingress logic that they drive. The band ends at the north tenth, which
# the strip revision gives up.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

set west [[[$block findInst u_stage0] getBBox] xMin]
set east [[[$block findInst u_stage1] getBBox] xMax]
set south [[[$block findInst u_stage0] getBBox] yMax]
set north [expr { round(0.9 * [$die yMax]) }]
set south [expr { $south + round($::env(STAGE_NORTH_HALO) * $dbu) }]
set band [list $west $south $east $north]

# In the strip revision the band over the stages is too low for the node's and the command unit's
# wires to the issue section, so both stand in the north of the west region instead, clear of the
# issue freeze box, and only the completion runs the length of the die.
if { $::env(FLOW_VARIANT) == "strip" } {
  set north [[$block getCoreArea] yMax]
  set band [list [[$block getCoreArea] xMin] [expr { $north - 40 * $dbu }] \
    [expr { $west - 24 * $dbu }] $north]
}

set region [odb::dbRegion_create $block north_band]
odb::dbBox_create $region {*}$band
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region north_band]

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_(ring_node|command_unit)\.} $name] && [[$inst getMaster] isSequential]
       && ![regexp {flow_key_mask|hold_ingress} $name] } {
    $group addInst $inst
    incr members
  }
}
if { $members == 0 } {
  error "no ring node or command unit cells found for the north band"
}
lassign $band band_west band_south band_east band_north
puts [format "North band: %d cells in %.1f..%.1f x %.1f..%.1f um" $members \
  [expr { $band_west / double($dbu) }] [expr { $band_east / double($dbu) }] \
  [expr { $band_south / double($dbu) }] [expr { $band_north / double($dbu) }]]


# INGRESS CONTROLS
# The issue section's reset copy and the command unit's ingress hold stand in a 12 x 16 um box
# in the ingress strip, beside the ready pins in the middle of the west data pins. Both drive
# ing_ready through one gate, with only the output budget left for the way to the pin, while
# their own inputs have the whole cycle. Left free, the reset copy settled beside the core
# reset synchronizer in the north band. A fence keeps other cells out, so the box is small.
set heights {}
foreach lane {0 1} {
  for { set bit 0 } { $bit < 256 } { incr bit } {
    set box [[[$block findInst u_stage0] findITerm "in_data$lane\[$bit\]"] getBBox]
    lappend heights [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}
set middle [lindex [lsort -integer $heights] [expr { [llength $heights] / 2 }]]
set core_left [[$block getCoreArea] xMin]
set micron $dbu
set region [odb::dbRegion_create $block ingress_controls]
odb::dbBox_create $region [expr { $core_left + 4 * $micron }] [expr { $middle - 8 * $micron }] \
  [expr { $core_left + 16 * $micron }] [expr { $middle + 8 * $micron }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region ingress_controls]
set members 0
foreach inst [$block getInsts] {
  if { [regexp {^(core_reset_issue|u_command_unit\.hold_ingress)\$} [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
if { $members != 2 } {
  error "ingress controls: found $members of the two registers"
}

# ISSUE FREEZE COPY
# The issue section's freeze copy stands in a 12 x 12 um box at the north-east corner of the
# west region. It takes freeze from the egress across the die in one cycle and drives the
# issue's clock gates and ing_ready in the next: left free it settled over the first stage,
# where the way on to the ready pins no longer fit the output budget.
set region [odb::dbRegion_create $block issue_freeze]
odb::dbBox_create $region [expr { $west - 20 * $micron }] [expr { $north - 20 * $micron }] \
  [expr { $west - 8 * $micron }] [expr { $north - 8 * $micron }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region issue_freeze]
set inst [$block findInst {freeze_issue$_SDFF_PP0_}]
if { $inst == "NULL" } {
  error "issue freeze: no register freeze_issue"
}
$group addInst $inst
