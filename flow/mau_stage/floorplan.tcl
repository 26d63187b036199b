# STAGE OUTLINE
# The core is one lane's macro column tall plus a north band of full-width rows, so the box
# of the rows is the whole core. It is as wide as the cells, taps and macros need at the
# target utilization once the cells have grown by STAGE_CELL_GROWTH, the growth from this
# netlist to the routed stage. Each plain flop counts as the scan flop that replaces it.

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

# CELL AND MACRO AREAS
set cell_area 0.0
set macro_area 0.0
set macro_heights [dict create]
set macro_widths [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master $dbu] }]
    dict set macro_heights [$master getName] [expr { [$master getHeight] / double($dbu) }]
    dict set macro_widths [$master getName] [expr { [$master getWidth] / double($dbu) }]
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

# SPARE CLUSTERS
# One cluster a tile of about SPARE_PITCH over the core and the units' own, which the core must
# hold at the target utilization too. Spares are placed as they are, so they do not grow.
set cluster_area 0.0
if { $::env(SPARE_CELLS) } {
  foreach entry [concat $::env(SPARE_CLUSTER) TIEHIx1:1 TIELOx1:1] {
    lassign [split $entry :] kind count
    set spare_master [[ord::get_db] findMaster $kind$::env(SPARE_CELL_SUFFIX)]
    set cluster_area [expr { $cluster_area + $count * [master_area $spare_master $dbu] }]
  }
}
set unit_clusters [expr { [llength [regexp -all -inline {\S+} $::env(SPARE_UNITS)]] * $::env(SPARE_UNIT_CLUSTERS) }]

# HEIGHT
# Macros stacked with two row halos between them, then the band, in whole rows.
set macro_gap [expr { 2 * $::env(MACRO_ROWS_HALO_Y) }]
set column_height [expr { $macro_gap * ([dict size $macro_heights] - 1) }]
foreach height [dict values $macro_heights] {
  set column_height [expr { $column_height + $height }]
}
set rows [expr { int(ceil(($column_height + $::env(STAGE_NORTH_BAND)) / $row_height - 1e-6)) }]
set core_height [expr { $rows * $row_height }]
set column_rows [expr { int(ceil(($column_height + $::env(MACRO_ROWS_HALO_Y)) / $row_height)) }]

# WIDTH
# Taps: an end cap at each end of every row and one tap every 25 um in every other row, as the
# platform's tap script places them. Rows beside the columns lose the width of the widest macro
# on each side.
set column_width [tcl::mathfunc::max {*}[dict values $macro_widths]]
set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)] $dbu]
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set grown_area [expr { $cell_area * $::env(STAGE_CELL_GROWTH) }]
set core_width 100.0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set inner_width [expr { $core_width - 2 * $column_width }]
  set taps [expr { $column_rows * (2 + $inner_width / 50.0) +
    ($rows - $column_rows) * (2 + $core_width / 50.0) }]
  set clusters [expr { max(1, round($core_width / $::env(SPARE_PITCH))) *
    max(1, round($core_height / $::env(SPARE_PITCH))) + $unit_clusters }]
  set spare_area [expr { $clusters * $cluster_area }]
  set used_area [expr { $grown_area + $spare_area + $macro_area + $taps * $tap_area }]
  set sites [expr { int(ceil($used_area / ($utilization * $core_height) / $site_width)) }]
  set core_width [expr { $sites * $site_width }]
}

# FIXED WIDTH
# The top's floorplan, pins and supply feed are laid around one stage outline, so a stage built
# again keeps that width and is judged by the utilization it then takes.
set needed_width $core_width
if { [info exists ::env(STAGE_CORE_WIDTH)] && $::env(STAGE_CORE_WIDTH) != "" } {
  set sites [expr { int(round($::env(STAGE_CORE_WIDTH) / $site_width)) }]
  set core_width [expr { $sites * $site_width }]
}

# The east column mirrors the west one on the M5 tracks that reach the SRAM pins: with the
# core's left and right edges adding up to twice the track offset, modulo the pitch, every
# pin of either column lies as far from its nearest track. Where the east pins did not, the
# router stacked M5 stubs along them and left shorts.
set tracks [open $::env(MAKE_TRACKS)]
if { ![regexp {make_tracks M5 -x_offset (\S+) -x_pitch (\S+)} [read $tracks] -> track_offset track_pitch] } {
  error "no M5 tracks in $::env(MAKE_TRACKS)"
}
close $tracks
set margin $::env(CORE_MARGIN)
proc nm { value } {
  return [expr { round($value * 1000) }]
}
set widest $sites
while { ([nm $margin] * 2 + [nm $core_width] - 2 * [nm $track_offset]) % [nm $track_pitch] != 0 } {
  if { [incr sites] > $widest + [nm $track_pitch] } {
    error "no core width mirrors the macro columns on the M5 tracks"
  }
  set core_width [expr { $sites * $site_width }]
}

set ::env(CORE_AREA) [list $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [list 0 0 \
  [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]
unset ::env(CORE_UTILIZATION)

puts [format "Stage outline: cells %.1f um2 (%.1f um2 grown), spares %.1f um2, macros %.1f um2, taps %.1f um2" \
  $cell_area $grown_area $spare_area $macro_area [expr { $taps * $tap_area }]]
puts [format "Stage outline: column %.2f um, core %.3f x %.3f um (%d rows), die %s" \
  $column_height $core_width $core_height $rows $::env(DIE_AREA)]
puts [format "Stage outline: %.3f um wide at %g%% utilization, %.2f%% estimated in the width used" \
  $needed_width [expr { 100.0 * $utilization }] [expr { 100.0 * $used_area / ($core_width * $core_height) }]]
