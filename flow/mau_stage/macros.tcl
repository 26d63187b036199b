# MACRO COLUMNS
# Each lane has one macro of every kind. Lane 0's column stands flush with the west core edge,
# mirrored so that its pins face east. Lane 1's stands flush with the east core edge in its own
# orientation, pins facing west. Tallest macro at the south edge.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set macro_gap [expr { 2 * $::env(MACRO_ROWS_HALO_Y) }]

set lanes [dict create]
set columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    if { ![dict exists $lanes [$master getName]] } {
      lappend columns [list [$master getHeight] [$master getName]]
    }
    dict lappend lanes [$master getName] [$inst getName]
  }
}

set bottom $core_bottom
foreach column [lsort -integer -decreasing -index 0 $columns] {
  set master_name [lindex $column 1]
  set names [lsort -dictionary [dict get $lanes $master_name]]
  if { [llength $names] != 2 } {
    error "expected one $master_name per lane, found [llength $names]"
  }
  set insts [lmap name $names { $block findInst $name }]
  set master [[lindex $insts 0] getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  lassign $insts west east

  place_macro -macro_name [$west getName] -location [list $core_left $bottom] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr { $core_right - $width }] $bottom] \
    -orientation R0

  set bottom [expr { $bottom + $height + $macro_gap }]
}
