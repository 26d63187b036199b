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
if { $level == "mau_stage" } {
  lappend names STAGE_CELL_GROWTH
}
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

# The floorplan's core is the die less the flow's margin. Sign-off takes the core as the box
# that bounds the rows, so utilization is counted over that box.
set margin [expr { round([dict get $settings CORE_MARGIN] * [$block getDefUnits]) }]
set core [odb::Rect x [expr { [$die xMin] + $margin }] [expr { [$die yMin] + $margin }] \
  [expr { [$die xMax] - $margin }] [expr { [$die yMax] - $margin }]]
if { [llength [$block getRows]] == 0 } {
  abort "$::env(CHECK_DEF) has no rows"
}
set row_core [$block getCoreArea]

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
# Cells, taps and macros over the box of the rows, as the specification and sign-off count it:
# cells are the instances in rows with signal pins, so fill and decap cells stay out. A stage's
# rows span its whole core, and its routed layout must lie within a point of the target. A
# stage that is not yet routed may lie further under it by the cell growth that the floorplan
# allows for the tree, hold buffers and repair.
set used 0.0
set cell_area 0.0
set taps {}
foreach inst [concat $macros $blocks $cells] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_WELLTAP" } {
    lappend taps $inst
  } elseif { ![$master isBlock] } {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        incr signals
      }
    }
    if { $signals == 0 } {
      continue
    }
  }
  set box [$inst getBBox]
  set area [expr { [microns [$box getDX]] * [microns [$box getDY]] }]
  set used [expr { $used + $area }]
  if { ![$master isBlock] && [$master getType] != "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
set core_area [expr { [microns [$row_core dx]] * [microns [$row_core dy]] }]
set utilization [expr { 100.0 * $used / $core_area }]
set target [dict get $settings CORE_UTILIZATION]
if { $level == "mau_stage" } {
  if { [$row_core xMin] != [$core xMin] || [$row_core xMax] != [$core xMax] ||
       [$row_core yMin] != [$core yMin] || [$row_core yMax] != [$core yMax] } {
    fail [format "rows span %.3f x %.3f um, the core %.3f x %.3f um" [microns [$row_core dx]] \
      [microns [$row_core dy]] [microns [$core dx]] [microns [$core dy]]]
  } else {
    pass "rows span the whole core"
  }
  set below 1.0
  set state routed
  if { !$routed } {
    set growth [expr { [dict get $settings STAGE_CELL_GROWTH] - 1.0 }]
    set below [expr { 1.0 + 100.0 * $growth * $cell_area / $core_area }]
    set state "not routed"
  }
  if { $utilization < $target - $below || $utilization > $target + 1.0 } {
    fail [format "utilization %.2f%%, target %s%% (%s: from %.1f under to 1 over)" \
      $utilization $target $state $below]
  } else {
    pass [format "utilization %.2f%% against %s%% (%s: from %.1f under to 1 over)" \
      $utilization $target $state $below]
  }
} else {
  pass [format "utilization %.2f%% (no target at the top)" $utilization]
}

# TAPS
# Every cell in a row lies within 30 um of a tap along the wells under its lower and upper
# edges. Rows that meet at an edge share the well there, as far as both reach.
proc well_key { y span } {
  return "$y,$span"
}
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}
set wells [dict create]
dict for { y list } $spans {
  set merged {}
  foreach span [lsort -integer -index 0 $list] {
    lassign $span left right
    if { [llength $merged] > 0 && $left <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max([lindex $merged end 1], $right) }]
    } else {
      lappend merged [list $left $right]
    }
  }
  dict set wells $y $merged
}
proc well_of { wells y x } {
  if { ![dict exists $wells $y] } {
    return ""
  }
  set index 0
  foreach span [dict get $wells $y] {
    if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
      return [well_key $y $index]
    }
    incr index
  }
  return ""
}
set ties [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    set key [well_of $wells $y [$box xMin]]
    if { $key != "" } {
      dict lappend ties $key [list [$box xMin] [$box xMax]]
    }
  }
}
dict for { key list } $ties {
  dict set ties $key [lsort -integer -index 0 $list]
}
proc tap_gap { ties key left right } {
  if { $key == "" || ![dict exists $ties $key] } {
    return Inf
  }
  set row [dict get $ties $key]
  set points [list $left $right]
  foreach a [lrange $row 0 end-1] b [lrange $row 1 end] {
    set middle [expr { ([lindex $a 1] + [lindex $b 0]) / 2.0 }]
    if { $middle > $left && $middle < $right } {
      lappend points $middle
    }
  }
  set worst 0.0
  foreach x $points {
    set nearest Inf
    foreach tie $row {
      set gap [expr { max([lindex $tie 0] - $x, $x - [lindex $tie 1], 0) }]
      if { $gap < $nearest } {
        set nearest $gap
      }
      if { [lindex $tie 0] > $x } {
        break
      }
    }
    set worst [expr { max($worst, $nearest) }]
  }
  return $worst
}
if { [llength $taps] == 0 } {
  fail "no tap cells"
} else {
  set tap_limit [expr { 30.0 * [$block getDefUnits] }]
  set far {}
  set farthest 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_WELLTAP" } {
      continue
    }
    set box [$inst getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
      set gap [tap_gap $ties [well_of $wells $y [$box xMin]] [$box xMin] [$box xMax]]
      if { $gap > $farthest } {
        set farthest $gap
      }
      if { $gap > $tap_limit } {
        lappend far [$inst getName]
        break
      }
    }
  }
  if { [llength $far] > 0 } {
    fail "[llength $far] cells over 30 um from a tap along a well: [lrange $far 0 9]"
  } else {
    pass [format "every cell within %.1f um of a tap (limit 30)" [microns $farthest]]
  }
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
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire == "NULL" } {
    continue
  }
  $decoder begin $wire
  while { [set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                     $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA] &&
         [[$decoder getLayer] getRoutingLevel] > $top_routing } {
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
# Every flop is a scan flop with its enable connected.
set plain {}
set scan_flops {}
set open_enable {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if { [string match DFF* $master_name] } {
    lappend plain [$inst getName]
  } elseif { [string match SDFH* $master_name] } {
    lappend scan_flops $inst
    foreach pin { SE SI } {
      if { [[$inst findITerm $pin] getNet] == "NULL" } {
        lappend open_enable "[$inst getName]/$pin"
      }
    }
  }
}
if { [llength $plain] > 0 } {
  fail "[llength $plain] flops without scan: [lrange $plain 0 9]"
} elseif { [llength $scan_flops] == 0 } {
  fail "no scan flops"
} else {
  pass "all [llength $scan_flops] flops are scan flops"
}
if { [llength $open_enable] > 0 } {
  fail "[llength $open_enable] scan pins unconnected: [lrange $open_enable 0 9]"
}

# SCAN CHAINS
# Each chain is traced from its scan input port through buffers and inverters to the SI of its
# next flop, then on from that flop's QN, to a scan output port. A lockup latch passes D to Q, and a
# hardened block passes its scan_in[c] to its scan_out[c]. Exactly one way must go on from every
# link, and every scan flop must lie on one chain.
proc next_links { block net } {
  set found {}
  set nets [list [list $net 0]]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets entry]
    lassign $entry current inverted
    if { [dict exists $seen [$current getId]] } {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan*out* [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master_name] && $pin == "SI" } {
        lappend found [list flop $inst $inverted]
      } elseif { [string match DLL* $master_name] && $pin == "D" } {
        lappend nets [list [[$inst findITerm Q] getNet] $inverted]
      } elseif { [$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit] } {
        lappend found [list block $inst $inverted $bit]
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master_name -> kind] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [list [$output getNet] [expr { $inverted ^ ($kind in { INV CKINV }) }]]
          }
        }
      }
    }
  }
  return $found
}

set chains [dict create]
set chain_of [dict create]
set broken {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || ![string match scan*in* [$bterm getName]] ||
       [$bterm getNet] == "NULL" } {
    continue
  }
  set name [$bterm getName]
  set order {}
  set net [$bterm getNet]
  set inverted 0
  set ended ""
  while { $ended == "" } {
    set links [next_links $block $net]
    if { [llength $links] != 1 } {
      lappend broken "$name after [llength $order] flops: [llength $links] ways on"
      break
    }
    lassign [lindex $links 0] kind object step bit
    set inverted [expr { $inverted ^ $step }]
    if { $kind == "port" } {
      set ended $object
    } elseif { $kind == "block" } {
      lappend order "[$object getName]/scan_in\[$bit\]"
      set net [[$object findITerm "scan_out\[$bit\]"] getNet]
      if { $net == "NULL" } {
        lappend broken "$name: [$object getName]/scan_out\[$bit\] is open"
        break
      }
    } else {
      if { [dict exists $chain_of [$object getName]] } {
        lappend broken "$name: [$object getName] is already on [dict get $chain_of [$object getName]]"
        break
      }
      dict set chain_of [$object getName] $name
      lappend order [list [$object getName] $inverted]
      set inverted [expr { !$inverted }]
      set net [[$object findITerm QN] getNet]
      if { $net == "NULL" } {
        lappend broken "$name: [$object getName]/QN is open"
        break
      }
    }
  }
  if { $ended != "" } {
    dict set chains $name [list $ended $inverted $order]
  }
}
set off_chain [expr { [llength $scan_flops] - [dict size $chain_of] }]
if { [llength $broken] > 0 } {
  fail "[llength $broken] scan chains broken: [lrange $broken 0 3]"
} elseif { [dict size $chains] == 0 } {
  fail "no scan chain from a scan_in port to a scan_out port"
} elseif { $off_chain > 0 } {
  fail "$off_chain scan flops on no chain"
} else {
  set lengths [lmap { name chain } $chains { llength [lindex $chain 2] }]
  pass "[dict size $chains] scan chains hold all [llength $scan_flops] scan flops, lengths $lengths"
  if { $level == "mau_stage" } {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if { [dict size $chains] != 4 || $longest - $shortest > 1 } {
      fail "stage scan chains unbalanced or not four: lengths $lengths"
    } else {
      pass "four balanced stage chains"
    }
  }
}

# The order file that the shift simulation reads must match the layout, polarities included.
if { [info exists ::env(CHECK_CHAINS)] && [dict size $chains] > 0 } {
  if { ![file readable $::env(CHECK_CHAINS)] } {
    fail "cannot read the chain file $::env(CHECK_CHAINS)"
  } else {
    set table [open $::env(CHECK_CHAINS)]
    set listed [dict create]
    foreach line [lrange [split [string trim [read $table]] "\n"] 1 end] {
      lassign [split $line "\t"] chain position pin inverted
      dict lappend listed $chain [list $pin $inverted]
    }
    close $table
    set mismatched {}
    dict for { name chain } $chains {
      regexp {\[([0-9]+)\]} $name -> chain_index
      lassign $chain ended inverted order
      set expected [list [list $name 0]]
      foreach entry $order {
        lappend expected [list "[string map { "\\" "" } [lindex $entry 0]]/SI" [lindex $entry 1]]
      }
      lappend expected [list $ended $inverted]
      if { ![dict exists $listed $chain_index] || [dict get $listed $chain_index] != $expected } {
        lappend mismatched $name
      }
    }
    if { [llength $mismatched] > 0 || [dict size $listed] != [dict size $chains] } {
      fail "the chain file disagrees with the layout on [llength $mismatched] chains: $mismatched"
    } else {
      pass "the chain file matches the layout, order and polarity"
    }
  }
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
