# BEHIND THE TREE
# Registers on small leaves are delayed, the scan order is made again by the tree's leaves,
# then timing is repaired.

# REGISTERS ON SMALL LEAVES
# The tree builder leaves a few registers that stand apart, such as a stage's reset register
# beside its stage, on a leaf buffer of their own, which often reaches them 10 ps or more before
# the other registers and took the top's skew over its limit. With the spare clusters in the
# north band, two such leaves of three and five registers came first, and the base revision's
# tree spread 45.3 ps at the slow corner. A leaf of at most SMALL_LEAF_REGISTERS registers gets a
# buffer in front of them, but only where that brings them nearer their clock's mean arrival at
# both the fast and the slow corner. A small leaf on a deep branch comes late instead: in release
# 1.1's strip revision the buffer put a lone register 29 ps after the mean and the tree 47 ps wide
# at the slow corner, and with the shallower trees of release 1.3 a buffer judged at the fast
# corner alone took six egress registers from 13 ps before the mean at FF to 30 ps after it at SS. Macros alone on a leaf keep it, since the builder balances their own insertion
# delay.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc lone_arrival { pin { scene fast } } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { ![regexp {\(([a-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    error "small leaves: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $clock [expr { ($early + $late) / 2.0 }]]
}

proc leaf_arrival { pins { scene fast } } {
  set sum 0.0
  foreach pin $pins {
    lassign [lone_arrival $pin $scene] clock arrival
    set sum [expr { $sum + $arrival }]
  }
  return [list $clock [expr { $sum / [llength $pins] }]]
}

set block [ord::get_db_block]
set small_leaves {}
foreach net [$block getNets] {
  if { ![string match clknet_leaf_* [$net getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 || [llength $loads] > $::env(SMALL_LEAF_REGISTERS) } {
    continue
  }
  set pins {}
  foreach load $loads {
    set inst [$load getInst]
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      set pins {}
      break
    }
    lappend pins [get_pins [get_full_name [get_cells [$inst getName]]]/[[$load getMTerm] getName]]
  }
  if { [llength $pins] > 0 } {
    lappend small_leaves [list $net $pins $loads]
  }
}

set means [dict create]
set delayed 0
set kept 0
foreach entry $small_leaves {
  lassign $entry old_net pins loads
  lassign [leaf_arrival $pins] clock before
  if { ![dict exists $means $clock] } {
    dict set means $clock [mean_clock_arrival $clock fast]
  }
  set mean [dict get $means $clock]
  if { ![dict exists $means $clock,slow] } {
    dict set means $clock,slow [mean_clock_arrival $clock slow]
  }
  set slow_mean [dict get $means $clock,slow]
  set slow_before [lindex [leaf_arrival $pins slow] 1]
  set first [get_full_name [lindex $pins 0]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins \
    -buffer_name clock_delay_$delayed -net_name clock_delay_net_$delayed
  estimate_parasitics -placement
  set after [lindex [leaf_arrival $pins] 1]
  set slow_after [lindex [leaf_arrival $pins slow] 1]
  if { abs($after - $mean) < abs($before - $mean) && abs($slow_after - $slow_mean) < abs($slow_before - $slow_mean) } {
    puts [format "Small leaf: %d registers with %s delayed, %.1f to %.1f ps, %s mean %.1f ps" \
      [llength $pins] $first $before $after $clock $mean]
    incr delayed
    continue
  }

  # The buffer goes again, and the pins return to their leaf.
  set buffer_net [[lindex $loads 0] getNet]
  foreach iterm [$buffer_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $old_net
  }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  estimate_parasitics -placement
  puts [format "Small leaf: %d registers with %s kept at %.1f ps, %s mean %.1f ps (%.1f ps with a buffer)" \
    [llength $pins] $first $before $clock $mean $after]
  incr kept
}
puts "Clock tree: $delayed small leaves delayed by a buffer, $kept kept as they are"
if { $delayed > 0 } {
  detailed_placement
}

# STAGE CLOCK PINS
# The builder balances the stages' pins at the slow corner, where a stage's SLVT tree takes 1.55
# times its fast-corner delay against about 1.43 for the top's own tree with its long wires, so a
# pin that comes early at both corners, as the third stage's did by 9 ps at SS and 18 ps at FF in
# the first layout of release 1.3, gets a delay buffer where that brings it nearer the mean at both
# corners. A BUFx4 on the stage's pin took 27 ps at SS against 16 ps at FF, so the larger sizes of
# STAGE_DELAY_CELLS are tried too. The stage's insertion delay at each corner is its own clock
# check's figure on the routed stage.
proc stage_insertion { corner } {
  set log [file join $::env(STAGE_VIEWS) .. layout clock_$corner.log]
  if { [catch { open $log } handle] } {
    error "stage clock pins: cannot read $log"
  }
  set text [read $handle]
  close $handle
  if { ![regexp {core_clk at [a-z]+: [0-9]+ flops, .* mean ([0-9.]+) ps} $text -> mean] } {
    error "stage clock pins: no mean insertion delay in $log"
  }
  return $mean
}

set ::stage_inside [dict create fast [stage_insertion fast] slow [stage_insertion slow]]
set ::stage_mean [dict create fast [mean_clock_arrival core_clk fast] slow [mean_clock_arrival core_clk slow]]
proc stage_offset { pin corner } {
  lassign [lone_arrival $pin $corner] clock arrival
  return [expr { $arrival + [dict get $::stage_inside $corner] - [dict get $::stage_mean $corner] }]
}

proc remove_stage_delay { iterm old_net } {
  set buffer_net [$iterm getNet]
  foreach candidate [$buffer_net getITerms] {
    if { [$candidate isOutputSignal] } {
      set buffer [$candidate getInst]
    }
  }
  $iterm disconnect
  $iterm connect $old_net
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  estimate_parasitics -placement
}

# Each size of buffer is tried, and the one that leaves the pin nearest the mean at the worse corner
# stays, if it brings the pin nearer at both.
set stage_delays 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "mau_stage" } {
    continue
  }
  set pin [get_pins [$inst getName]/core_clk]
  set iterm [$inst findITerm core_clk]
  set old_net [$iterm getNet]
  set fast_before [stage_offset $pin fast]
  set slow_before [stage_offset $pin slow]
  set best ""
  set best_worse [expr { max(abs($fast_before), abs($slow_before)) }]
  foreach cell $::env(STAGE_DELAY_CELLS) {
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name clock_stage_delay_$stage_delays -net_name clock_stage_delay_net_$stage_delays
    estimate_parasitics -placement
    set fast_after [stage_offset $pin fast]
    set slow_after [stage_offset $pin slow]
    remove_stage_delay $iterm $old_net
    set worse [expr { max(abs($fast_after), abs($slow_after)) }]
    if { abs($fast_after) < abs($fast_before) && abs($slow_after) < abs($slow_before) && $worse < $best_worse } {
      set best [list $cell $fast_after $slow_after]
      set best_worse $worse
    }
  }
  if { $best == "" } {
    puts [format "Stage clock pin: %s kept, %+.1f ps from the mean at FF, %+.1f ps at SS" \
      [$inst getName] $fast_before $slow_before]
    continue
  }
  lassign $best cell fast_after slow_after
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -buffer_name clock_stage_delay_$stage_delays -net_name clock_stage_delay_net_$stage_delays
  estimate_parasitics -placement
  puts [format "Stage clock pin: %s delayed by %s, %+.1f to %+.1f ps from the mean at FF, %+.1f to %+.1f ps at SS" \
    [$inst getName] $cell $fast_before $fast_after $slow_before $slow_after]
  incr stage_delays
}
if { $stage_delays > 0 } {
  detailed_placement
}

source [file join [file dirname [info script]] early_capture.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] .. repair_after_tree.tcl]
