proc give_up {words} {
  puts "CHANNELS FAIL $words"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# TOP_DEF, the top's placed or routed DEF, and STAGE_LEF, the stage's abstract. The stage instances are found
# by their master.
set top_def [env_or TOP_DEF ""]
set stage_lef [env_or STAGE_LEF ""]
foreach {name path} [list TOP_DEF $top_def STAGE_LEF $stage_lef] {
  if {$path eq "" || ![file readable $path]} {
    give_up "cannot read $name ([expr {$path eq "" ? "not given" : $path}])"
  }
}
set max_channel [env_or MAX_CHANNEL_UM 10.0]
set stages [env_or STAGE_COUNT 4]

set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
foreach id {127 128 130 131 132 133 134 227 394} {
  suppress_message ODB $id
}
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $stage_lef
  read_def $top_def
} message]} {
  give_up "cannot read the layout: $message"
}
set block [ord::get_db_block]
set microns [$block getDefUnits]

# STAGES FROM WEST TO EAST
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mau_stage"} {
    continue
  }
  if {![$inst isPlaced]} {
    give_up "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {[llength $boxes] != $stages} {
  give_up "[llength $boxes] stage instances in $top_def, not $stages"
}
set boxes [lsort -integer -index 0 $boxes]

# CHANNELS
# Each channel is the gap between one stage's east edge and the next stage's west edge. The stages must stand
# in one row, so their south edges agree.
set misses 0
set widest 0.0
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes [expr {$i - 1}]] west_x0 west_y0 west_x1 west_y1 west_name
  lassign [lindex $boxes $i] east_x0 east_y0 east_x1 east_y1 east_name
  set gap [expr {double($east_x0 - $west_x1) / $microns}]
  set widest [expr {max($widest, $gap)}]
  set faults {}
  if {$gap < 0} {
    lappend faults "the stages overlap"
  } elseif {$gap > $max_channel} {
    lappend faults "over $max_channel um"
  }
  if {$east_y0 != $west_y0} {
    lappend faults "out of the row, south edges at [expr {double($west_y0) / $microns}] and [expr {double($east_y0) / $microns}] um"
  }
  set verdict [expr {[llength $faults] ? [join $faults ", "] : "ok"}]
  incr misses [llength $faults]
  puts [format "channel %s to %s: %.3f um (%s)" $west_name $east_name $gap $verdict]
}
if {$misses > 0} {
  puts "CHANNELS FAIL $misses channels off the specification's limit"
  exit 1
}
puts [format "CHANNELS PASS %d stages in a row, widest channel %.3f um (at most %g um)" $stages $widest $max_channel]
exit 0
