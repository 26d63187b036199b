# INGRESS REGISTERS CLOCKED EARLY
# The ingress ports' minimum input delay of zero counts from the mean clock arrival, and the
# registers that capture ing_data sit behind the front end's clock gates, whose branches reach
# them at or after the mean. With the derates on a tree of 300 ps, the early input against the
# late capture clock left each ingress bit 35 to 50 ps short of hold at the fast corner, four to
# six buffers each. Each such gate therefore takes its clock from further up the tree, so that
# its registers arrive up to EARLY_CAPTURE_PS before the mean, inside the skew that sign-off allows at
# port registers. Setup on the ports has the room: the ingress budget leaves 535 ps, and the
# buffers that go gave back some 280 ps on the worst port path.

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set early_target $::env(EARLY_CAPTURE_PS)

# Midway between the early and late arrival of a rising clock edge at a pin, fast corner unless
# another is named.
proc rise_arrival { pin { scene fast } } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "early capture: no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc output_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# CAPTURE REGISTERS BY GATE
# The registers behind the ingress data ports, found through at most four cells of logic and
# grouped by the clock gate that drives their branch of the tree.
set capture [dict create]
set front {}
foreach bterm [$block getBTerms] {
  if { [regexp {^ing_data[01]\[} [$bterm getName]] && [$bterm getNet] != "NULL" } {
    lappend front [$bterm getNet]
  }
}
for { set depth 0 } { $depth < 5 && [llength $front] > 0 } { incr depth } {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        if { [[$iterm getMTerm] getName] == "D" } {
          dict set capture [$inst getName] 1
        }
      } elseif { ![[$inst getMaster] isBlock] } {
        set output [$inst findITerm Y]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front [lsort -unique $next]
}

set gates [dict create]
foreach name [dict keys $capture] {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [output_iterm $net]
    if { $driver == "" } {
      break
    }
    if { [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      dict set gates [[$driver getInst] getName] $name 1
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
if { [dict size $gates] == 0 } {
  error "early capture: no clock gate found behind the ingress registers"
}

set tree_mean [mean_clock_arrival core_clk fast]

proc tree_kept { reference } {
  return [expr { abs([mean_clock_arrival core_clk fast] - $reference) < 4.0 }]
}

# At the slow corner the tree spreads 1.6 to 1.8 times as wide as at the fast one, so each
# group's earliest register is also held to EARLY_CAPTURE_SLOW_PS before the mean there.
proc slow_lead { pins } {
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins { rise_arrival $pin slow }]]
  return [expr { [mean_clock_arrival core_clk slow] - $earliest }]
}

proc slow_kept { pins } {
  return [expr { [slow_lead $pins] <= $::env(EARLY_CAPTURE_SLOW_PS) }]
}

dict for { gate registers } $gates {
  set register_pins [lmap name [dict keys $registers] { get_pins $name/CLK }]
  set before [::clock_arrival::mean [dict create {*}[concat {*}[lmap pin $register_pins { list $pin [rise_arrival $pin] }]]]]
  set gate_inst [$block findInst $gate]
  set gate_clock [$gate_inst findITerm CLK]

  # UP THE TREE
  # The gate takes its clock one tree buffer further up at a time, for as long as its registers
  # come earlier and stay within EARLY_CAPTURE_PS before the mean, and the mean of all registers
  # moves by less than 4 ps (the two ingress groups alone move it by about 2). Each step is
  # timed: a gate high up the tree hangs a long wire on a net that feeds thousands of registers,
  # which in one trial put the gate's own registers 20 ps later and the tree 60 ps wider.
  set start_net [$gate_clock getNet]
  set target_net $start_net
  set target_after $before
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [output_iterm $target_net]
    if { $driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set up_net [[[$driver getInst] findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $up_net
    estimate_parasitics -placement
    set after [::clock_arrival::mean [dict create {*}[concat {*}[lmap pin $register_pins { list $pin [rise_arrival $pin] }]]]]
    if { $after < $tree_mean - $early_target || $after >= $target_after || ![tree_kept $tree_mean]
         || ![slow_kept $register_pins] } {
      $gate_clock disconnect
      $gate_clock connect $target_net
      estimate_parasitics -placement
      break
    }
    set target_net $up_net
    set target_after $after
  }
  if { $target_net != $start_net } {
    puts [format "Early capture: %s (%d registers) moved from %s to %s, registers %.1f to %.1f ps, mean %.1f ps, earliest %.1f ps before the mean at slow" \
      $gate [llength $register_pins] [$start_net getName] [$target_net getName] $before $target_after $tree_mean \
      [slow_lead $register_pins]]
    continue
  }

  puts [format "Early capture: %s registers at %.1f ps, mean %.1f ps, no buffer up the tree fits" \
    $gate $before $tree_mean]
}

# EGRESS REGISTERS CLOCKED LATE
# The registers that drive egr_data straight into the output buffers missed hold at the ports by
# a few picoseconds once the global routes were timed, which took some 1,000 buffers. Their gate
# gets LATE_LAUNCH_BUFFERS buffers of the tree's own kind in front of its clock pin, some 10 ps
# each at the fast corner, which the 425 ps output budget takes easily.
set launch_gates [dict create]
foreach bterm [$block getBTerms] {
  if { ![regexp {^egr_data[01]\[} [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [output_iterm $net]
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      set clock_net [[$inst findITerm CLK] getNet]
      set gate_driver [output_iterm $clock_net]
      for { set level 0 } { $level < 16 && $gate_driver != "" } { incr level } {
        if { [string match ICG* [[[$gate_driver getInst] getMaster] getName]] } {
          dict set launch_gates [[$gate_driver getInst] getName] [$inst getName] 1
          break
        }
        set gate_driver [output_iterm [[[$gate_driver getInst] findITerm A] getNet]]
      }
      break
    }
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
if { [dict size $launch_gates] == 0 } {
  error "late launch: no clock gate found behind the egress data ports"
}

set late_count 0
dict for { gate registers } $launch_gates {
  set register_pins [lmap name [dict keys $registers] { get_pins $name/CLK }]
  set before [::clock_arrival::mean [dict create {*}[concat {*}[lmap pin $register_pins { list $pin [rise_arrival $pin] }]]]]
  for { set step 0 } { $step < $::env(LATE_LAUNCH_BUFFERS) } { incr step } {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
      -buffer_name clock_late_$late_count -net_name clock_late_net_$late_count
    incr late_count
  }
  set after [::clock_arrival::mean [dict create {*}[concat {*}[lmap pin $register_pins { list $pin [rise_arrival $pin] }]]]]
  puts [format "Late launch: %s (%d registers), registers %.1f to %.1f ps, mean %.1f ps" \
    $gate [llength $register_pins] $before $after $tree_mean]
}
if { $late_count > 0 } {
  detailed_placement
}
