set failures {}
set passes 0

proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc pass { message } {
  global passes
  incr passes
  puts "PASS $message"
}

proc abort { message } {
  puts "ERROR $message"
  exit 2
}

proc center_x { box } {
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
}

proc center_y { box } {
  return [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDefUnits]) }]
}

# SETTINGS
# The level (mau_stage or mau_top) and its placed DEF come from the environment.
foreach name { CHECK_LEVEL CHECK_DEF } {
  if { ![info exists ::env($name)] } {
    abort "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if { $level ni { mau_stage mau_top } } {
  abort "unknown level $level"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set config $root/flow/$level/config.mk
if { ![file readable $config] } {
  abort "cannot read $config"
}

# The flow's own reading of the level's settings.
set names { TECH_LEF SC_LEF ADDITIONAL_LEFS MAX_ROUTING_LAYER CORE_UTILIZATION CORE_MARGIN
  MACRO_PLACE_HALO }
if { [catch {
  exec make --no-print-directory -f $flow_home/Makefile DESIGN_CONFIG=$config \
    {*}[lmap name $names { string cat print- $name }] 2> /dev/null
} printed] } {
  abort "cannot read the flow settings of $level: $printed"
}
set settings [dict create]
foreach line [split $printed "\n"] {
  if { [regexp {^(\w+): (.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if { ![dict exists $settings $name] } {
    abort "flow setting $name not found"
  }
}

# LAYOUT
foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] \
  [dict get $settings ADDITIONAL_LEFS]] {
  if { ![file readable $lef] } {
    abort "cannot read $lef"
  }
  read_lef $lef
}
if { ![file readable $::env(CHECK_DEF)] } {
  abort "cannot read $::env(CHECK_DEF)"
}
if { [catch { read_def $::env(CHECK_DEF) } message] } {
  abort "cannot read $::env(CHECK_DEF): $message"
}
set block [ord::get_db_block]
if { $block == "NULL" || [$block getName] != $level } {
  abort "$::env(CHECK_DEF) holds no $level"
}
set die [$block getDieArea]

# A DEF has no core box, so the core is the die less the flow's margin.
set margin [expr { round([dict get $settings CORE_MARGIN] * [$block getDefUnits]) }]
set core [odb::Rect x [expr { [$die xMin] + $margin }] [expr { [$die yMin] + $margin }] \
  [expr { [$die xMax] - $margin }] [expr { [$die yMax] - $margin }]]

set macros {}
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    if { [string match fake* [$master getName]] } {
      lappend macros $inst
    } else {
      lappend blocks $inst
    }
  } else {
    lappend cells $inst
  }
}
foreach inst [concat $macros $blocks $cells] {
  if { ![$inst isPlaced] } {
    fail "[$inst getName] is not placed"
    break
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as the specification counts it. The floorplan is sized
# for the target on the synthesized netlist, so a placed stage passes from half a point under
# the target, where its die would be too large, to four points over it, which placement repair
# may add.
set used 0.0
foreach inst [concat $macros $blocks $cells] {
  set box [$inst getBBox]
  set used [expr { $used + [microns [$box getDX]] * [microns [$box getDY]] }]
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * $used / $core_area }]
set target [dict get $settings CORE_UTILIZATION]
if { $level == "mau_stage" } {
  if { $utilization < $target - 0.5 || $utilization > $target + 4.0 } {
    fail [format "utilization %.1f%%, target %s%% (placed: %s-0.5 to %s+4)" \
      $utilization $target $target $target]
  } else {
    pass [format "utilization %.1f%% against %s%%" $utilization $target]
  }
} else {
  pass [format "utilization %.1f%% (no target at the top)" $utilization]
}

# MACROS: HALOS AND ORIENTATION
# Every SRAM's pins lie along one edge of its master. That edge must face the logic, taken as
# the middle of the level's SRAMs, and carry a halo at least as wide as the flow's setting.
proc pin_side { inst } {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr { $sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 }]
    incr count
  }
  set x [expr { ($sum_x / $count - [$box xMin]) / [$box getDX] }]
  set y [expr { ($sum_y / $count - [$box yMin]) / [$box getDY] }]
  return [lindex [lsort -real -index 1 [list [list west $x] [list east [expr { 1 - $x }]] \
    [list south $y] [list north [expr { 1 - $y }]]]] 0 0]
}

set halo_width [expr { round([lindex [dict get $settings MACRO_PLACE_HALO] 0] * [$block getDefUnits]) }]
if { [llength $macros] > 0 } {
  set middle_x 0.0
  foreach inst $macros {
    set middle_x [expr { $middle_x + [center_x [$inst getBBox]] / double([llength $macros]) }]
  }
  foreach inst $macros {
    set name [$inst getName]
    set side [pin_side $inst]
    set center [center_x [$inst getBBox]]
    if { ($side == "east" && $center < $middle_x) || ($side == "west" && $center > $middle_x) } {
      pass "$name ([$inst getOrient]) has its pins facing the logic ($side)"
    } else {
      fail "$name ([$inst getOrient]) has its pins facing $side, away from the logic"
    }

    # Halos are as wide on both sides, so that no reader can mistake the pin side.
    set halo [$inst getHalo]
    if { $halo == "NULL" || [$halo xMin] < $halo_width || [$halo xMax] < $halo_width } {
      fail "$name has no pin-side halo of [microns $halo_width] um"
    } else {
      pass "$name has a pin-side halo of [microns [$halo xMin]] um"
    }

    set box [$inst getBBox]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if { [$cell_box xMin] < [$box xMax] && [$cell_box xMax] > [$box xMin] &&
           [$cell_box yMin] < [$box yMax] && [$cell_box yMax] > [$box yMin] } {
        fail "cell [$cell getName] overlaps macro $name"
        break
      }
    }
  }
}

# Stage macros stand in two columns flush with the west and east core edges.
if { $level == "mau_stage" } {
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box xMin] != [$core xMin] && [$box xMax] != [$core xMax] } {
      fail "[$inst getName] is not flush with the west or east core edge"
    }
  }
  if { [llength $macros] != 6 } {
    fail "[llength $macros] macros, expected three per lane"
  }
}

# PINS
proc pin_edge { bterm die } {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] == [$die xMin] } {
        lappend edges west
      } elseif { [$box xMax] == [$die xMax] } {
        lappend edges east
      } elseif { [$box yMax] == [$die yMax] } {
        lappend edges north
      } elseif { [$box yMin] == [$die yMin] } {
        lappend edges south
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

proc pin_box { bterm } {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

if { $level == "mau_stage" } {
  set rules { {in_*} west {out_*} east {*} north }
} else {
  set rules { {ing_*} west {egr_*} east {*} north }
}
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_routing [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  foreach { pattern side } $rules {
    if { [string match $pattern $name] } {
      break
    }
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend wrong_side "$name (unplaced)"
    continue
  }
  set edges [pin_edge $bterm $die]
  if { $edges != [list $side] } {
    lappend wrong_side "$name ($edges, not $side)"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_routing } {
        lappend wrong_layer "$name ([[$box getTechLayer] getName])"
      }
    }
  }
}
if { [llength $wrong_side] > 0 } {
  fail "[llength $wrong_side] pins on the wrong edge: [lrange $wrong_side 0 9]"
} else {
  pass "all $signal_pins signal pins on their edges"
}
if { [llength $wrong_layer] > 0 } {
  fail "[llength $wrong_layer] pins above $top_layer: [lrange $wrong_layer 0 9]"
}

# Lane outputs leave at the heights where the lane inputs enter.
if { $level == "mau_stage" } {
  set misaligned {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match in_* $name] } {
      continue
    }
    set partner [$block findBTerm out_[string range $name 3 end]]
    if { $partner == "NULL" } {
      lappend misaligned "$name (no output)"
    } elseif { [llength [$bterm getBPins]] > 0 && [llength [$partner getBPins]] > 0 &&
               [center_y [pin_box $bterm]] != [center_y [pin_box $partner]] } {
      lappend misaligned $name
    }
  }
  if { [llength $misaligned] > 0 } {
    fail "[llength $misaligned] lane inputs without an output at their height: [lrange $misaligned 0 9]"
  } else {
    pass "every lane output at its input's height"
  }
}

# ROUTING LAYERS
set level_layer [dict get { mau_stage M6 mau_top M7 } $level]
if { $top_layer != $level_layer } {
  fail "signals route up to $top_layer, the level's limit is $level_layer"
} else {
  pass "signals route up to $top_layer"
}
set over {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire == "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_routing } {
      lappend over [$net getName]
      break
    }
  }
}
if { [llength $over] > 0 } {
  fail "[llength $over] signal nets wired above $top_layer: [lrange $over 0 9]"
}
if { $level == "mau_stage" } {
  set supply_over {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_routing } {
          lappend supply_over [$net getName]
        }
      }
    }
  }
  if { [llength $supply_over] > 0 } {
    fail "supply wires above $top_layer on [lsort -unique $supply_over]"
  } else {
    pass "supply grid within M1 to $top_layer"
  }
}

# SCAN
# Every flop is a scan flop with its enable connected. The chains are stitched later.
set plain {}
set scan 0
set open_enable {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if { [string match DFF* $master_name] } {
    lappend plain [$inst getName]
  } elseif { [string match SDFH* $master_name] } {
    incr scan
    foreach pin { SE SI } {
      if { [[$inst findITerm $pin] getNet] == "NULL" } {
        lappend open_enable "[$inst getName]/$pin"
      }
    }
  }
}
if { [llength $plain] > 0 } {
  fail "[llength $plain] flops without scan: [lrange $plain 0 9]"
} elseif { $scan == 0 } {
  fail "no scan flops"
} else {
  pass "all $scan flops are scan flops"
}
if { [llength $open_enable] > 0 } {
  fail "[llength $open_enable] scan pins unconnected: [lrange $open_enable 0 9]"
}

# TOP: STAGES AND THE NORTH STRIP
# Four stages west to east along the south core edge, channels of at most 10 um, and every stage
# below the north tenth of the outline that the strip revision gives up.
if { $level == "mau_top" } {
  set strip_edge [expr { [$die yMax] - [$die dy] / 10.0 }]
  set stages [lsort -command { apply { { a b } {
    expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
  } } } $blocks]
  set names [lmap inst $stages { $inst getName }]
  if { [join $names] != "u_stage0 u_stage1 u_stage2 u_stage3" } {
    fail "stages from west to east are $names"
  } else {
    pass "stages u_stage0 to u_stage3 from west to east"
  }
  set previous ""
  foreach inst $stages {
    set box [$inst getBBox]
    # The macro placer may lift a stage by less than an M6 pitch to put its pins on tracks.
    set lift [expr { [$box yMin] - [$core yMin] }]
    if { $lift < 0 || $lift >= [[[ord::get_db_tech] findLayer M6] getPitch] } {
      fail [format "%s is %.3f um off the south core edge" [$inst getName] [microns $lift]]
    }
    if { [$box yMax] > $strip_edge } {
      fail [format "%s reaches %.2f um, above the north tenth at %.2f um" [$inst getName] \
        [microns [$box yMax]] [microns $strip_edge]]
    }
    if { $previous != "" } {
      set channel [microns [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
      if { $channel > 10.0 || $channel < 0 } {
        fail [format "channel of %.2f um west of %s" $channel [$inst getName]]
      }
    }
    set previous $inst
  }
  # Every M6 supply pin of a stage has an M8 strap of its net over its whole length.
  set uncovered 0
  set covered 0
  foreach inst $stages {
    lassign [$inst getOrigin] origin_x origin_y
    foreach net_name { VDD VSS } {
      set straps {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if { ![$box isVia] && [[$box getTechLayer] getName] == "M8" } {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach pin [$mpin getGeometry] {
          if { [[$pin getTechLayer] getName] != "M6" } {
            continue
          }
          set x1 [expr { $origin_x + [$pin xMin] }]
          set y1 [expr { $origin_y + [$pin yMin] }]
          set x2 [expr { $origin_x + [$pin xMax] }]
          set y2 [expr { $origin_y + [$pin yMax] }]
          set found 0
          foreach strap $straps {
            lassign $strap sx1 sy1 sx2 sy2
            if { $sx1 <= $x1 && $sy1 <= $y1 && $sx2 >= $x2 && $sy2 >= $y2 } {
              set found 1
              break
            }
          }
          if { $found } {
            incr covered
          } else {
            incr uncovered
          }
        }
      }
    }
  }
  if { $covered == 0 || $uncovered > 0 } {
    fail "$uncovered stage M6 supply pins without an M8 strap over them ($covered covered)"
  } else {
    pass "all $covered stage M6 supply pins under M8 straps of their net"
  }

  set high {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in { POWER GROUND } || [llength [$bterm getBPins]] == 0 } {
      continue
    }
    if { [pin_edge $bterm $die] in { west east } && [[pin_box $bterm] yMax] > $strip_edge } {
      lappend high [$bterm getName]
    }
  }
  if { [llength $high] > 0 } {
    fail "[llength $high] west or east pins inside the north tenth: [lrange $high 0 9]"
  } else {
    pass "stages and west and east pins below the north tenth"
  }
}

# RESULT
if { [llength $failures] > 0 } {
  puts "check_floorplan $level: [llength $failures] failed, $passes passed"
  exit 1
}
puts "check_floorplan $level: 0 failed, $passes passed"
exit 0
