# CONFIGURATION CLOCKED EARLY
# The profile registers of the stage's configuration feed the action units of both lanes, and their gates
# sit two tree buffers below the step gates. With the SLVT tree of release 1.3 the registers launched 63 ps
# after the step registers that capture the action results, and flat timing of the top left that path +0.3 ps
# at the slow corner. Each configuration gate therefore takes its clock one tree buffer up at a time, for as
# long as the worse of the paths out of its registers and into them gains, and its registers stay within
# CONFIG_EARLY_PS of the flops' mean arrival at the slow corner. The state bank step before it has read the
# constraints behind the tree and set the flops' mean.

proc config_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [bank_arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc config_slack { clock_pins data_pins } {
  set out [worst_setup [find_timing_paths -from $clock_pins -path_delay max -group_path_count 200]]
  set in [worst_setup [find_timing_paths -to $data_pins -path_delay max -group_path_count 200]]
  return [expr { min($out, $in) }]
}

# The gates are listed first, since a move can remove a tree buffer.
set config_limit $::env(CONFIG_EARLY_PS)
set config_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [regexp $::env(CONFIG_GATE_PATTERN) [$inst getName]] } {
    lappend config_gates [$inst getName]
  }
}
set moved_gates 0
foreach gate $config_gates {
  set inst [$block findInst $gate]

  # The gate's registers, through the tree's buffers behind it.
  set clock_pins {}
  set data_pins {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match BUF* [[$load getMaster] getName]] } {
        lappend queue [[$load findITerm Y] getNet]
      } elseif { [regexp {^(SDF|DFF)} [[$load getMaster] getName]] } {
        set cell_name [get_full_name [get_cells [$load getName]]]
        lappend clock_pins [get_pins $cell_name/CLK]
        lappend data_pins [get_pins $cell_name/D]
      }
    }
  }
  if { [llength $clock_pins] == 0 } {
    continue
  }

  set clock_pin [$inst findITerm CLK]
  set start [config_arrival $clock_pins]
  set best [config_slack $clock_pins $data_pins]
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
    set arrival [config_arrival $clock_pins]
    set slack [config_slack $clock_pins $data_pins]
    if { $arrival < $flop_mean - $config_limit || $slack <= $best } {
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
  if { $steps > 0 } {
    incr moved_gates
  }
  puts [format "Configuration clock: %s moved %d buffers up, registers %.1f to %.1f ps, flops' mean %.1f ps, slack %.1f to %.1f ps" \
    $gate $steps $start [config_arrival $clock_pins] $flop_mean $first $best]
}
puts "Configuration clock: $moved_gates gates moved"
