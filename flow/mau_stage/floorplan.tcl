# STAGE OUTLINE
# Height: one lane's macro column, stacked with gaps of two row halos so that no row is left
# between two macros, rounded up to whole rows.
# Width: (cell area + tap area + macro area) / (utilization x height), rounded up to whole sites.
# Every plain flop counts at the area of the scan flop that replaces it after the floorplan.
#
# With the first full netlist (36,948 cells, 6,122 flops):
#   height  84.0 + 42.0 + 33.6 + 2 x 1.08 = 161.76 um, so 600 rows of 0.27 um = 162.0 um
#   macros  2 x (16.72 x 84.0 + 16.72 x 42.0 + 8.36 x 33.6) = 4,775 um2
#   width   (5,487 cells + 75 taps + 4,775 macros) / (0.56 x 162.0 um) = 113.94 um, so 2,111
#           sites of 0.054 um = 113.994 um
#   die     core plus a 1.08 um margin on each side: 116.154 x 164.16 um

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

proc master_area { master dbu } {
  return [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
}

set cell_area 0.0
set macro_area 0.0
set macro_heights [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master $dbu] }]
    dict set macro_heights [$master getName] [expr { [$master getHeight] / double($dbu) }]
    continue
  }
  set scan_master "NULL"
  if { [regexp {^DFFHQNx([0-9])(_.*)$} [$master getName] -> drive suffix] } {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}${suffix}]
  }
  if { $scan_master != "NULL" } {
    set master $scan_master
  }
  set cell_area [expr { $cell_area + [master_area $master $dbu] }]
}

set macro_gap [expr { 2 * $::env(MACRO_ROWS_HALO_Y) }]
set column_height [expr { $macro_gap * ([dict size $macro_heights] - 1) }]
foreach height [dict values $macro_heights] {
  set column_height [expr { $column_height + $height }]
}
set rows [expr { int(ceil($column_height / $row_height - 1e-6)) }]
set core_height [expr { $rows * $row_height }]

# Taps: an end cap at each end of the row stretch between the macro columns and one tap every
# 25 um in every other row, as the platform's tap script places them.
set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)] $dbu]
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set core_width 100.0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set taps [expr { $rows * (2 + $core_width / 50.0) }]
  set used_area [expr { $cell_area + $macro_area + $taps * $tap_area }]
  set sites [expr { int(ceil($used_area / ($utilization * $core_height) / $site_width)) }]
  set core_width [expr { $sites * $site_width }]
}

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [list 0 0 \
  [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]
unset ::env(CORE_UTILIZATION)

puts [format "Stage outline: cells %.1f um2, macros %.1f um2, taps %.1f um2" \
  $cell_area $macro_area [expr { $taps * $tap_area }]]
puts [format "Stage outline: core %.3f x %.3f um (%d rows), die %s" \
  $core_width $core_height $rows $::env(DIE_AREA)]
