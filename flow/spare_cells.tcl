# SPARE CELLS
# Clusters of unused gates and scan flops for metal-only fixes, created after global placement
# and before the scan chains are stitched, so that the spare flops join the chains. One cluster
# stands in each tile of a grid of about SPARE_PITCH over the core that holds rows, and
# SPARE_UNIT_CLUSTERS more beside each unit that SPARE_UNITS names by a pattern on its cells'
# names. Every cell of a cluster is placed legal and FIRM, so no placer moves it. Gates and tie
# cells are dont_touch. The flops are not, because the clock tree builder stops on a dont_touch
# sink, and repair passes them by since their D is tied. SPARE_TABLE, when set, gives the clusters of an earlier
# revision, which are made again with the same names, clocks and tiles.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set suffix $::env(SPARE_CELL_SUFFIX)
set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]

set cluster_cells {}
foreach entry $::env(SPARE_CLUSTER) {
  lassign [split $entry :] kind count
  set master [$db findMaster $kind$suffix]
  if { $master == "NULL" } {
    error "spare cells: no cell $kind$suffix"
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend cluster_cells [list $kind $index $master]
  }
}
set tie_high [$db findMaster TIEHIx1$suffix]
set tie_low [$db findMaster TIELOx1$suffix]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Middle of the box of a list of {x y} points, the place nearest the farthest of them.
proc box_middle { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

# The point of a list nearest a place.
proc nearest_point { points place } {
  lassign $place x y
  set best {}
  foreach point $points {
    set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $point]
    }
  }
  return [lindex $best 1]
}

# Mean place of a list of {x y} points.
proc mean_place { points } {
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    lassign $point x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  set count [llength $points]
  return [list [expr { round($x_sum / $count) }] [expr { round($y_sum / $count) }]]
}

# LOGIC AND FLOPS AS PLACED
set logic {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" || ![$inst isPlaced] } {
    continue
  }
  lappend logic [concat [center $inst] [list $inst]]
  if { [string match SDFH* [$master getName]] } {
    lappend flops [concat [center $inst] [list $inst]]
  }
}
if { [llength $logic] == 0 } {
  error "spare cells: no placed logic"
}

# The clock port that drives a flop, through clock gates, buffers and inverters.
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate == "" } {
      break
    }
    set input [expr { [string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A" }]
    set net [[$gate findITerm $input] getNet]
  }
  return ""
}

# The clock that most of the twelve flops nearest a place take, of all flops or of a unit's.
proc nearest_clock { flops x y { pattern "" } } {
  set by_distance {}
  foreach entry $flops {
    lassign $entry fx fy inst
    if { $pattern != "" && ![regexp -- $pattern [$inst getName]] } {
      continue
    }
    lappend by_distance [list [expr { abs($fx - $x) + abs($fy - $y) }] $inst]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -integer -index 0 $by_distance] 0 11] {
    set port [clock_port [lindex $entry 1]]
    if { $port != "" } {
      dict incr votes $port
    }
  }
  set best ""
  dict for { port count } $votes {
    if { $best == "" || $count > [dict get $votes $best] } {
      set best $port
    }
  }
  if { $best == "" } {
    error "spare cells: no clocked flop near ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }])"
  }
  return $best
}

# TILES
proc tile_of { x y core columns rows } {
  set column [expr { min($columns - 1, max(0, int(($x - [$core xMin]) * $columns / [$core dx]))) }]
  set row [expr { min($rows - 1, max(0, int(($y - [$core yMin]) * $rows / [$core dy]))) }]
  return [list $column $row]
}

set clusters {}
if { $::env(SPARE_TABLE) != "" } {
  set handle [open $::env(SPARE_TABLE)]
  gets $handle
  while { [gets $handle line] >= 0 } {
    lassign [split $line "\t"] name role column row clock
    lappend clusters [dict create name $name role $role column $column row $row clock $clock]
  }
  close $handle
  set columns [expr { 1 + [tcl::mathfunc::max {*}[lmap cluster $clusters { dict get $cluster column }]] }]
  set rows [expr { 1 + [tcl::mathfunc::max {*}[lmap cluster $clusters { dict get $cluster row }]] }]
} else {
  set columns [expr { max(1, round(double([$core dx]) / $pitch)) }]
  set rows [expr { max(1, round(double([$core dy]) / $pitch)) }]
}

# Rows by tile, in pieces of about one micron. A cluster stands in the middle of the box of its
# tile's rows, which is where the cells that repair and the tree add later can stand too.
set tile_rows [dict create]
set step $dbu
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  for { set x [expr { [$box xMin] + $step / 2 }] } { $x < [$box xMax] } { incr x $step } {
    dict lappend tile_rows [tile_of $x $y $core $columns $rows] [list $x $y]
  }
}

# A tile with less row area than this, a sliver beside a macro, is left to its neighbours.
set least_row_points [expr { round(0.05 * $pitch * $pitch / $dbu / $dbu) }]

proc tile_target { tile_rows tile least_row_points } {
  if { [dict exists $tile_rows $tile] && [llength [dict get $tile_rows $tile]] >= $least_row_points } {
    return [box_middle [dict get $tile_rows $tile]]
  }
  return {}
}

# UNITS
# A unit's cells are cut along the longer side of their box into as many groups as it gets
# clusters, and each cluster stands at the mean place of its group.
proc unit_targets { logic pattern count } {
  set points {}
  foreach entry $logic {
    lassign $entry x y inst
    if { [regexp -- $pattern [$inst getName]] } {
      lappend points [list $x $y]
    }
  }
  if { [llength $points] == 0 } {
    error "spare cells: no cell matches the unit $pattern"
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set points [lsort -integer -index $axis $points]
  set targets {}
  for { set part 0 } { $part < $count } { incr part } {
    set first [expr { $part * [llength $points] / $count }]
    set last [expr { ($part + 1) * [llength $points] / $count - 1 }]
    lappend targets [mean_place [lrange $points $first $last]]
  }
  return $targets
}

# CLUSTER PLACES
if { [llength $clusters] == 0 } {
  set number 0
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set target [tile_target $tile_rows [list $column $row] $least_row_points]
      if { $target == {} } {
        continue
      }
      lappend clusters [dict create name [format spare_%02d $number] role grid column $column row $row \
        target $target]
      incr number
    }
  }
  foreach pattern [regexp -all -inline {\S+} $::env(SPARE_UNITS)] {
    foreach target [unit_targets $logic $pattern $::env(SPARE_UNIT_CLUSTERS)] {
      lappend clusters [dict create name [format spare_%02d $number] role $pattern column 0 row 0 \
        target $target]
      incr number
    }
  }
} else {
  set unit_places [dict create]
  foreach pattern [lsort -unique [lmap cluster $clusters { dict get $cluster role }]] {
    if { $pattern != "grid" } {
      set count [llength [lsearch -all -exact [lmap cluster $clusters { dict get $cluster role }] $pattern]]
      dict set unit_places $pattern [unit_targets $logic $pattern $count]
    }
  }
  set placed_clusters {}
  foreach cluster $clusters {
    set role [dict get $cluster role]
    if { $role == "grid" } {
      set tile [list [dict get $cluster column] [dict get $cluster row]]
      set target [tile_target $tile_rows $tile $least_row_points]
      if { $target == {} } {
        set middle [list [expr { [$core xMin] + ([dict get $cluster column] + 0.5) * [$core dx] / $columns }] \
          [expr { [$core yMin] + ([dict get $cluster row] + 0.5) * [$core dy] / $rows }]]
        set target [nearest_point [concat {*}[dict values $tile_rows]] $middle]
      }
    } else {
      set places [dict get $unit_places $role]
      set target [lindex $places 0]
      dict set unit_places $role [lrange $places 1 end]
    }
    dict set cluster target $target
    lappend placed_clusters $cluster
  }
  set clusters $placed_clusters
}

# FREE SITES
# Fixed cells (taps, macros with their halos) by row, as intervals that no spare may overlap.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set segments [dict create]
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row_object getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set halo [$inst getHalo]
  if { $halo != "NULL" } {
    set x0 [expr { $x0 - [$halo xMin] }]
    set y0 [expr { $y0 - [$halo yMin] }]
    set x1 [expr { $x1 + [$halo xMax] }]
    set y1 [expr { $y1 + [$halo yMax] }]
  }
  set first_row [expr { [$core yMin] + max(0, ($y0 - [$core yMin]) / $row_height) * $row_height }]
  for { set y $first_row } { $y < $y1 } { incr y $row_height } {
    if { [dict exists $segments $y] } {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

# Puts a cell on the free sites nearest a target, within 40 rows of it.
proc place_near { inst target segments taken_name row_height site_width } {
  upvar 1 $taken_name taken
  lassign $target target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach y [dict keys $segments] {
    set rise [expr { abs($y + $row_height / 2 - $target_y) }]
    if { $rise > 40 * $row_height } {
      continue
    }
    set busy [expr { [dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {} }]
    foreach segment [dict get $segments $y] {
      lassign $segment row_x0 row_x1 orient
      set gap_start $row_x0
      foreach interval [concat $busy [list [list $row_x1 $row_x1]]] {
        lassign $interval busy_x0 busy_x1
        set gap_end [expr { min($busy_x0, $row_x1) }]
        if { $gap_end - $gap_start >= $width } {
          set x [expr { min(max($target_x - $width / 2, $gap_start), $gap_end - $width) }]
          set x [expr { $row_x0 + ($x - $row_x0 + $site_width - 1) / $site_width * $site_width }]
          if { $x + $width > $gap_end } {
            set x [expr { $x - $site_width }]
          }
          if { $x >= $gap_start } {
            set cost [expr { abs($x + $width / 2 - $target_x) + $rise }]
            if { $best == {} || $cost < [lindex $best 0] } {
              set best [list $cost $x $y $orient]
            }
          }
        }
        set gap_start [expr { max($gap_start, $busy_x1) }]
      }
    }
  }
  if { $best == {} } {
    error "spare cells: no free sites for [$inst getName] near $target"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr { $x + $width }]]
}

# CLUSTERS
set scan_enable [[$block findBTerm scan_en] getNet]
set lines [list [join {cluster role column row clock x_um y_um} "\t"]]
set created 0
foreach cluster $clusters {
  set name [dict get $cluster name]
  set target [dict get $cluster target]
  if { [dict exists $cluster clock] } {
    set clock [dict get $cluster clock]
  } elseif { [dict get $cluster role] == "grid" } {
    set clock [nearest_clock $flops {*}$target]
  } else {
    set clock [nearest_clock $flops {*}$target [dict get $cluster role]]
  }
  set clock_net [[$block findBTerm $clock] getNet]

  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  foreach { tie pin net } [list $tie_high H $high $tie_low L $low] {
    set inst [odb::dbInst_create $block $tie ${name}_[lindex [split [$tie getName] _] 0]]
    [$inst findITerm $pin] connect $net
    place_near $inst $target $segments taken $row_height $site_width
    $inst setDoNotTouch 1
    incr created
  }

  # NAND and AND inputs sit high and the rest low, so each tie cell drives a load. A flop's scan
  # input is left to the chain step.
  foreach entry $cluster_cells {
    lassign $entry kind index master
    set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
    set level [expr { [regexp {^N?AND} $kind] ? $high : $low }]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $level }
      }
    }
    place_near $inst $target $segments taken $row_height $site_width
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
    incr created
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1

  lassign $target x y
  lappend lines [join [list $name [dict get $cluster role] [dict get $cluster column] [dict get $cluster row] \
    $clock [format %.2f [expr { $x / double($dbu) }]] [format %.2f [expr { $y / double($dbu) }]]] "\t"]
}

set handle [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $handle [join $lines "\n"]
close $handle
global_connect
puts "Spare cells: $created cells in [llength $clusters] clusters, [llength $logic] placed cells before them"
