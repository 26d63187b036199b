# STATE BANK CLOCKED EARLY
# The state unit reads its bank, adds and writes the result back within one cycle, and its
# registers sit behind the step gates, which the tree reaches two buffers above the bank's gate.
# In release 1.1 the read launched 31.7 ps after the capture at the slow corner and left that
# path the stage's worst. Each gate that clocks a register file therefore takes its clock one
# tree buffer up at a time, for as long as the worse of the paths out of the bank and into it
# (write data, address and the gate's own enable) gains, and the bank stays within
# STATE_BANK_EARLY_PS of the flops' mean arrival at the slow corner.

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set early_limit $::env(STATE_BANK_EARLY_PS)
set flop_mean [mean_clock_arrival core_clk slow]

proc bank_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "state bank clock: no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc worst_setup { paths } {
  set worst 1e9
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# Worse of the bank's read paths and the paths into the bank and its gate.
proc bank_slack { macro gate } {
  set data_pins [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set data_pins [lsearch -all -inline -not -regexp [lmap pin $data_pins { get_full_name $pin }] {/[rw]clk$}]
  set read [worst_setup [find_timing_paths -from [get_pins $macro/rclk] -path_delay max]]
  set write [worst_setup [find_timing_paths -to [concat [get_pins $data_pins] [get_pins $gate/ENA]] \
    -path_delay max]]
  return [expr { min($read, $write) }]
}

proc output_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# GATES OF THE REGISTER FILES
set banks [dict create]
foreach inst [$block getInsts] {
  if { ![string match fakeregfile* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm rclk] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [output_iterm $net]
    if { $driver == "" } {
      break
    }
    if { [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      dict set banks [$inst getName] [[$driver getInst] getName]
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
if { [dict size $banks] == 0 } {
  error "state bank clock: no clock gate found in front of a register file"
}

# UP THE TREE
dict for { macro gate } $banks {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set start [bank_arrival [get_pins $macro/rclk]]
  set best [bank_slack $macro $gate]
  set first $best
  set steps 0
  while { 1 } {
    set old_net [$clock_pin getNet]
    set driver [output_iterm $old_net]
    if { $driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    $clock_pin disconnect
    $clock_pin connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set arrival [bank_arrival [get_pins $macro/rclk]]
    set slack [bank_slack $macro $gate]
    if { $arrival < $flop_mean - $early_limit || $slack <= $best } {
      $clock_pin disconnect
      $clock_pin connect $old_net
      estimate_parasitics -placement
      break
    }
    set best $slack
    incr steps

    # A tree buffer that now drives nothing goes.
    set old_driver [$driver getInst]
    if { [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
      [$old_driver findITerm A] disconnect
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "State bank clock: %s moved %d buffers up, bank %.1f to %.1f ps, flops' mean %.1f ps, slack %.1f to %.1f ps" \
    $gate $steps $start [bank_arrival [get_pins $macro/rclk]] $flop_mean $first $best]
}
