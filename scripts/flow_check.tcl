proc give_up {words} {
  puts "FLOW CHECK FAIL $words"
  exit 2
}

# Each miss is printed as it is found and counted for the verdict.
proc miss {kind words} {
  incr ::misses
  puts "MISS $kind: $words"
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# PLACED_DEF and SDC_FILE, the constraints of one mode, are required. The kit's copies of the libraries go to
# REPORT_DIR.
set placed_def [env_or PLACED_DEF ""]
if {$placed_def eq "" || ![file readable $placed_def]} {
  give_up "cannot read the placed DEF (PLACED_DEF)"
}
set sdc [env_or SDC_FILE ""]
if {$sdc eq "" || ![file readable $sdc]} {
  give_up "cannot read the constraints (SDC_FILE)"
}

source [file join [file dirname [info script]] timing_setup.tcl]
if {[catch {
  read_kit_views slow [env_or REPORT_DIR .]/liberty_slow
  read_def $placed_def
} message]} {
  give_up "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "the DEF holds no design"
}
set ::misses 0

# PLACEMENT
# The legalizer's own check: every cell on a row and a site, none overlapping.
if {[catch {check_placement -verbose} message]} {
  miss placement $message
}

# MACROS
# Inside the die, on the manufacturing grid, placed, and clear of each other.
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    miss macro "$name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss macro "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    miss macro "$name at ($x, $y) is off the manufacturing grid of $grid"
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      miss macro "$name overlaps $other"
    }
  }
}
puts "macros: [llength $macros] checked"

# SUPPLY PINS
# Every power and ground pin of every instance is on a supply net, and every supply net reaches the grid.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        miss supply "[$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower $type] net"
      }
    }
  }
}
if {$loose > 10} {
  miss supply "[expr {$loose - 10}] more supply pins are on no supply net"
}
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {[catch {check_power_grid -net [$net getName]} message]} {
    miss supply "[$net getName]: $message"
  }
}
if {$supplies == 0} {
  miss supply "the DEF has no supply net"
}

# CONSTRAINTS
# A name in the constraints that matches nothing is a miss, and so is every endpoint, input and output that
# they leave unconstrained, and every clock problem that check_setup finds.
rename ::sta::sta_warn ::sta::sta_warn_as_given
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    miss sdc "STA-$id $message"
  }
  ::sta::sta_warn_as_given $id $message
}

if {[catch {read_sdc $sdc} message]} {
  miss sdc "$sdc cannot be read: $message"
}
if {[llength [all_clocks]] == 0} {
  miss sdc "$sdc defines no clock"
}
source [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
estimate_parasitics -placement
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $problem 1 end]
  miss timing "[lindex $problem 0] [lrange $objects 0 4][expr {[llength $objects] > 5 ? " ..." : ""}]"
}

# VERDICT
if {$::misses > 0} {
  puts "FLOW CHECK FAIL $::misses misses in $placed_def with $sdc"
  exit 1
}
puts "FLOW CHECK PASS $placed_def with $sdc: placement legal, [llength $macros] macros, $supplies supply nets, every endpoint constrained"
exit 0
