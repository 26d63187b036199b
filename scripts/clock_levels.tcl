proc give_up { words } {
  puts "LEVELS FAIL $words"
  exit 2
}

# SETTINGS
foreach name { CLOCK_DEF CLOCK_SDC CLOCK_CORNER } {
  if { ![info exists ::env($name)] } {
    give_up "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set corner_tags { slow SS fast FF typical TT }
if { ![dict exists $corner_tags $corner] } {
  give_up "unknown corner $corner"
}
set clock_name [expr { [info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "core_clk" }]

# VIEWS
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set platform $flow_home/platforms/asap7
set tag [dict get $corner_tags $corner]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set libs {}
foreach flavour { R L SL } {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend libs {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${tag}_nldm_*.lib*]
}
foreach macro [glob -nocomplain -tails -directory $platform/lef fakeram*.lef fakeregfile*.lef] {
  lappend lefs $platform/lef/$macro
  lappend libs $platform/lib/NLDM/[file rootname $macro].lib
}
if { [info exists ::env(EXTRA_LEFS)] } {
  lappend lefs {*}$::env(EXTRA_LEFS)
}
if { [info exists ::env(EXTRA_LIBS)] } {
  lappend libs {*}$::env(EXTRA_LIBS)
}
foreach id { 127 128 130 131 132 133 134 227 394 } {
  suppress_message ODB $id
}
suppress_message STA 1212
if { [catch {
  foreach lef $lefs { read_lef $lef }
  foreach lib $libs { read_liberty $lib }
  read_def $::env(CLOCK_DEF)
} message] } {
  give_up "cannot read the layout: $message"
}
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
  if { [info exists ::env(CLOCK_WIRE_LAYER)] } {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
}

# CLOCK PATHS
# Each sink's path is walked back to the port through the tree's cells. A level is a cell on the
# path; its arrival lies midway between the early and late rising arrival at its output, and its
# span is the half perimeter of the net that it drives.
proc arrival { pin_name } {
  set pin [sta::find_pin $pin_name]
  if { $pin == "NULL" || $pin == "" } { return -1 }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early == "" || $late == "" || $early == "INF" || $late == "-INF" } { return -1 }
  return [expr { ($early + $late) / 2.0 }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend xs [$shape xMin]
        lappend ys [$shape yMin]
      }
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if { [llength $xs] == 0 } { return 0 }
  return [expr { (([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu) }]
}

# Levels from the port to the sink pin: list of {inst master input_arrival output_arrival fanout span}
proc path_of { iterm } {
  set levels {}
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 40 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "" } { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set in_term ""
    foreach candidate { A CLK } {
      set term [$inst findITerm $candidate]
      if { $term != "NULL" && [$term getNet] != "NULL" } { set in_term $term; break }
    }
    set out_name [$inst getName]/[[$driver getMTerm] getName]
    set fanout [expr { [llength [$net getITerms]] - 1 }]
    set span [net_span $net]
    if { $in_term == "" } { break }
    set in_name [$inst getName]/[[$in_term getMTerm] getName]
    set levels [linsert $levels 0 [list [$inst getName] $master [arrival $in_name] [arrival $out_name] $fanout $span]]
    set net [$in_term getNet]
  }
  return $levels
}

set block [ord::get_db_block]
set clock [get_clocks $clock_name]
set sinks [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"]
set by_depth [dict create]
set blocks {}
set flops {}
foreach pin $sinks {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if { $iterm == "" || $iterm == "NULL" } { continue }
  set inst [$iterm getInst]
  set levels [path_of $iterm]
  set sink_arrival [arrival [$inst getName]/[[$iterm getMTerm] getName]]
  if { [[$inst getMaster] isBlock] } {
    lappend blocks [list [get_full_name $pin] $sink_arrival $levels]
  } else {
    lappend flops [list [get_full_name $pin] $sink_arrival $levels]
  }
}

# Per level: gate kinds on the way (buffer, clock gate), and mean arrival at the output of each level.
proc summary { title entries } {
  set depths [dict create]
  foreach entry $entries {
    lassign $entry pin sink levels
    dict lappend depths [llength $levels] $sink
  }
  puts "$title: [llength $entries] sinks"
  foreach depth [lsort -integer [dict keys $depths]] {
    set values [dict get $depths $depth]
    puts [format "  %2d levels: %5d sinks, arrival %.1f to %.1f ps, mean %.1f" $depth [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
  }
}

proc show_path { title entry } {
  lassign $entry pin sink levels
  puts "$title $pin arrives [format %.1f $sink] ps"
  foreach level $levels {
    lassign $level name master in out fanout span
    puts [format "    %-48s %-22s in %6.1f out %6.1f  fanout %4d  span %6.1f um" $name $master $in $out $fanout $span]
  }
}

# Group statistics by kind of level: buffers before the first clock gate, the gate, buffers after.
proc level_stats { title entries } {
  set pre {}
  set gate {}
  set post {}
  set gated 0
  foreach entry $entries {
    lassign $entry pin sink levels
    set seen_gate 0
    set last_pre 0.0
    set gate_out ""
    foreach level $levels {
      lassign $level name master in out
      if { [string match ICG* $master] } {
        set seen_gate 1
        set gate_in $in
        set gate_out $out
      } elseif { !$seen_gate } {
        set last_pre $out
      }
    }
    if { $seen_gate } {
      incr gated
      lappend gate [expr { $gate_out - $gate_in }]
      lappend pre $gate_in
      lappend post [expr { $sink - $gate_out }]
    } else {
      lappend pre $sink
    }
  }
  set mean { { values } { expr { [llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0 } } }
  puts [format "%s: %d sinks, %d behind a clock gate; mean arrival at the gate %.1f ps, gate %.1f ps, gate to sink %.1f ps" \
    $title [llength $entries] $gated [apply $mean $pre] [apply $mean $gate] [apply $mean $post]]
}

puts "== $clock_name at $corner"
summary "blocks" $blocks
summary "flops" $flops
level_stats "flops" $flops
foreach entry [lsort -index 0 $blocks] {
  show_path "block pin" $entry
}
set sorted [lsort -real -index 1 $flops]
show_path "earliest flop" [lindex $sorted 0]
show_path "median flop" [lindex $sorted [expr { [llength $sorted] / 2 }]]
show_path "latest flop" [lindex $sorted end]
exit 0
