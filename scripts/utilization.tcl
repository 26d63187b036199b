proc give_up {words} {
  puts "UTILIZATION FAIL $words"
  exit 2
}

# SETTINGS
# PLACED_DEF is required; EXTRA_LEFS, TARGET_PCT and TOLERANCE_PCT are optional. The script exits 1 off target
# and 2 when the layout can't be read.
if {![info exists ::env(PLACED_DEF)] || ![file readable $::env(PLACED_DEF)]} {
  give_up "cannot read the placed DEF (PLACED_DEF)"
}
set target 56.0
if {[info exists ::env(TARGET_PCT)]} {
  set target $::env(TARGET_PCT)
}
set tolerance 1.0
if {[info exists ::env(TOLERANCE_PCT)]} {
  set tolerance $::env(TOLERANCE_PCT)
}

# VIEWS
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7/lef
set lefs [list $platform/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs {*}[glob $platform/fakeram*.lef $platform/fakeregfile*.lef]
if {[info exists ::env(EXTRA_LEFS)]} {
  lappend lefs {*}$::env(EXTRA_LEFS)
}
foreach id {127 128 130 131 132 133 134 227 394} {
  suppress_message ODB $id
}
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(PLACED_DEF)
} message]} {
  give_up "cannot read the layout: $message"
}

# AREAS
# Standard cells, taps and macros over the core, as sign-off counts them: fill and decaps aside, and the core as
# the database gives it, the bounding box of the rows.
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "the DEF holds no design"
}
set microns [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
if {$core_area <= 0} {
  give_up "the DEF has no rows, so no core"
}
array set area {cells 0.0 taps 0.0 macros 0.0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  switch -glob -- [$master getType] {
    CORE_SPACER { continue }
    CORE_WELLTAP { set kind taps }
    BLOCK* { set kind macros }
    default { set kind cells }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area($kind) [expr {$area($kind) + $size}]
}
if {$area(cells) == 0} {
  give_up "the DEF holds no standard cell"
}
if {$unplaced} {
  give_up "$unplaced instances are not placed"
}

# VERDICT
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $area(cells) $area(taps) $area(macros) $core_area]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s %.2f%% (target %g%%, within %g points)" $verdict $utilization $target $tolerance]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
