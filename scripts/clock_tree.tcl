proc give_up { words } {
  puts "CLOCK FAIL $words"
  exit 2
}

# SETTINGS
# CLOCK_DEF, CLOCK_SDC and CLOCK_CORNER (slow, fast or typical) are required. CLOCK_SPEF, EXTRA_LEFS,
# EXTRA_LIBS, BLOCK_INSERTION, SKEW_LIMIT_PS, MACRO_OFFSET_LIMIT_PS, SKEW_ON_PURPOSE and PURPOSE_OFFSET_LIMIT_PS are optional. The script exits 1 when the tree misses a
# limit and 2 when it can't be measured.
foreach name { CLOCK_DEF CLOCK_SDC CLOCK_CORNER } {
  if { ![info exists ::env($name)] } {
    give_up "$name is not set"
  }
}
foreach name { CLOCK_DEF CLOCK_SDC } {
  if { ![file readable $::env($name)] } {
    give_up "cannot read $::env($name) ($name)"
  }
}
set corner $::env(CLOCK_CORNER)
set corner_tags { slow SS fast FF typical TT }
if { ![dict exists $corner_tags $corner] } {
  give_up "unknown corner $corner"
}
set skew_limit 45.0
if { [info exists ::env(SKEW_LIMIT_PS)] } {
  set skew_limit $::env(SKEW_LIMIT_PS)
}
set macro_limit 30.0
if { [info exists ::env(MACRO_OFFSET_LIMIT_PS)] } {
  set macro_limit $::env(MACRO_OFFSET_LIMIT_PS)
}

# SKEW_ON_PURPOSE names clock gates whose registers the layout clocks early or late on purpose (the top's
# ingress and egress registers), each by its cell or by the RTL's gate instance above the cell. Their
# registers are left out of the tree's skew, and each gate's group is held instead to PURPOSE_OFFSET_LIMIT_PS
# from the other flops' mean, by default sign-off's 5% of the period for registers on port paths.
set purpose_gates {}
if { [info exists ::env(SKEW_ON_PURPOSE)] } {
  set purpose_gates $::env(SKEW_ON_PURPOSE)
}
set purpose_limit 47.15
if { [info exists ::env(PURPOSE_OFFSET_LIMIT_PS)] } {
  set purpose_limit $::env(PURPOSE_OFFSET_LIMIT_PS)
}

# A hardened block's registers are clocked after its pin by the block's own tree. BLOCK_INSERTION gives
# that mean insertion delay for each block master (mau_stage=189.3), as the same script measured it on the
# block, and a block pin is held to the flops' mean with it added.
set block_insertion [dict create]
if { [info exists ::env(BLOCK_INSERTION)] } {
  foreach entry $::env(BLOCK_INSERTION) {
    if { ![regexp {^([^=]+)=([-0-9.]+)$} $entry -> master delay] } {
      give_up "cannot read BLOCK_INSERTION entry '$entry'"
    }
    dict set block_insertion $master $delay
  }
}

# VIEWS
# The kit's cells of all three thresholds at the corner, the SRAM macros, and whatever else the level needs.
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set platform $flow_home/platforms/asap7
set tag [dict get $corner_tags $corner]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set libs {}
foreach flavour { R L SL } {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${tag}_nldm_*.lib*]
}
set kit_macros {}
foreach macro [glob -nocomplain -tails -directory $platform/lef fakeram*.lef fakeregfile*.lef] {
  lappend kit_macros [file rootname $macro]
  lappend lefs $platform/lef/$macro
  lappend libs $platform/lib/NLDM/[file rootname $macro].lib
}
if { [info exists ::env(EXTRA_LEFS)] } {
  lappend lefs {*}$::env(EXTRA_LEFS)
}
if { [info exists ::env(EXTRA_LIBS)] } {
  lappend libs {*}$::env(EXTRA_LIBS)
}
if { [llength $libs] < 15 } {
  give_up "found only [llength $libs] Liberty files for $corner under $platform"
}
foreach id { 127 128 130 131 132 133 134 227 394 } {
  suppress_message ODB $id
}
suppress_message STA 1212
if { [catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_def $::env(CLOCK_DEF)
} message] } {
  give_up "cannot read the layout: $message"
}

# TIMING
# The constraints are read as behind a built tree, so the clocks are propagated.
set ::clock_tree_built 1
if { [catch { read_sdc $::env(CLOCK_SDC) } message] } {
  give_up "cannot read $::env(CLOCK_SDC): $message"
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  if { [catch { read_spef $::env(CLOCK_SPEF) } message] } {
    give_up "cannot read $::env(CLOCK_SPEF): $message"
  }
} else {
  estimate_parasitics -placement
}

# LATENCIES
# Each rising-edge sink's latency is taken midway between its early and late arrival. Flops and clock
# gates' own inputs aside, the macros' clock pins are sinks of their own, held to the flops' mean.
# The clock gate that drives a register's branch of the tree, through the tree's buffers.
proc clock_gate_of { inst } {
  if { $inst == "NULL" || [$inst findITerm CLK] == "NULL" } {
    return ""
  }
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# GATES MOVED ON PURPOSE
# Each name must give exactly one clock-gating cell, itself or the one cell under its hierarchy.
proc gate_cell { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst != "NULL" } {
    return [expr { [string match ICG* [[$inst getMaster] getName]] ? [list $name] : {} }]
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] && [string first "$name." [$inst getName]] == 0 } {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

set resolved {}
foreach name $purpose_gates {
  set cells [gate_cell $name]
  if { [llength $cells] != 1 } {
    give_up "SKEW_ON_PURPOSE names $name, which gives [llength $cells] clock gates, not one"
  }
  lappend resolved [lindex $cells 0]
}
set purpose_gates $resolved

set failures 0
set purpose_seen {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  set purpose [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early == "" || $late == "" || $early == "INF" || $late == "-INF" } {
      continue
    }
    set latency [expr { ($early + $late) / 2.0 }]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst != "NULL" && [[$inst getMaster] isBlock] } {
      set master [[$inst getMaster] getName]
      set inside 0.0
      if { [dict exists $block_insertion $master] } {
        set inside [dict get $block_insertion $master]
      } elseif { $master ni $kit_macros } {
        give_up "no insertion delay given for block $master (BLOCK_INSERTION)"
      }
      lappend macros [list [get_full_name $pin] [expr { $latency + $inside }] $inside]
    } else {
      set gate [clock_gate_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
      if { $gate in $purpose_gates } {
        dict lappend purpose $gate $latency
        dict set purpose_seen $gate 1
      } else {
        lappend flops [list [get_full_name $pin] $latency]
      }
    }
  }
  if { [llength $flops] == 0 } {
    puts "CLOCK FAIL $name reaches no flop at $corner"
    incr failures
    continue
  }
  set sorted [lsort -real -index 1 $flops]
  lassign [lindex $sorted 0] first_pin first
  lassign [lindex $sorted end] last_pin last
  set mean [expr { [tcl::mathop::+ {*}[lmap entry $flops { lindex $entry 1 }]] / [llength $flops] }]
  set skew [expr { $last - $first }]
  puts [format "%s at %s: %d flops, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (limit %g)" \
    $name $corner [llength $flops] $first $last $mean $skew $skew_limit]
  puts [format "  earliest %s\n  latest   %s" $first_pin $last_pin]
  if { [info exists ::env(CLOCK_LATENCIES)] } {
    set table [open $::env(CLOCK_LATENCIES) w]
    foreach entry [concat $sorted $macros] {
      puts $table [format "%s\t%.2f" {*}[lrange $entry 0 1]]
    }
    close $table
  }
  if { $skew > $skew_limit } {
    puts [format "CLOCK FAIL %s skew %.1f ps at %s, over %g ps" $name $skew $corner $skew_limit]
    incr failures
  }
  dict for { gate latencies } $purpose {
    set offset [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] - $mean }]
    set spread [expr { [tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies] }]
    puts [format "  on purpose %-45s %4d flops, %+6.1f ps from the flops' mean, spread %.1f ps" \
      $gate [llength $latencies] $offset $spread]
    foreach latency $latencies {
      if { abs($latency - $mean) > $purpose_limit } {
        puts [format "CLOCK FAIL %s: a register %+.1f ps from the flops' mean at %s, over %g ps" \
          $gate [expr { $latency - $mean }] $corner $purpose_limit]
        incr failures
        break
      }
    }
  }
  foreach entry [lsort -index 0 $macros] {
    lassign $entry pin latency inside
    set offset [expr { $latency - $mean }]
    set note [expr { $inside != 0.0 ? [format " (%.1f ps inside)" $inside] : "" }]
    puts [format "  macro %-50s %7.1f ps, %+6.1f ps from the flops' mean%s" $pin $latency $offset $note]
    if { abs($offset) > $macro_limit } {
      puts [format "CLOCK FAIL %s %+.1f ps from the flops' mean at %s, over %g ps" $pin $offset $corner $macro_limit]
      incr failures
    }
  }
}

foreach gate $purpose_gates {
  if { ![dict exists $purpose_seen $gate] } {
    give_up "$gate (SKEW_ON_PURPOSE) clocks no register"
  }
}

if { $failures > 0 } {
  puts "CLOCK FAIL $failures limits missed at $corner"
  exit 1
}
puts "CLOCK PASS $corner"
exit 0
