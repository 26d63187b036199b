# REPLAY QUEUE BANKS CLOCKED EARLY
# Each queue writes its banks from its buffer registers, which sit behind the queue's own buffer gate high
# in the tree, while the banks hang on leaves five levels below the issue section's control gate. In the
# first layouts of release 1.3 the banks were clocked 41 ps after their write data's registers at the fast
# corner, and with the banks' 50 ps hold time some 950 write data ends missed hold by 20 to 31 ps before
# repair, the largest class of the top's hold buffers after the ingress ports. Moving a bank's pin one tree
# buffer up gained at most 6 ps, since the levels above are long and loaded. Each bank's clock pin therefore
# takes a buffer of its own (BANK_CLOCK_CELL) straight from its gate's output, which reaches it far too
# early, and delay buffers (BANK_DELAY_CELL) in front of that one at a time until the bank comes within
# BANK_EARLY_PS before the flops' mean arrival at the slow corner. The new branch stays only if the hold
# slack at the bank's inputs gains at the fast corner and the paths into and out of the bank keep
# BANK_SETUP_PS of setup slack at the slow one.

set block [ord::get_db_block]
set flop_mean [mean_clock_arrival core_clk slow]

proc bank_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "bank clock: no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc bank_worst { paths } {
  set worst 1e9
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc bank_slacks { name } {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set data [get_pins [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/clk$}]]
  set hold [bank_worst [find_timing_paths -to $data -path_delay min -scene fast -group_path_count 100]]
  set read [bank_worst [find_timing_paths -from [get_pins $name/clk] -path_delay max -scene slow]]
  set write [bank_worst [find_timing_paths -to $data -path_delay max -scene slow -group_path_count 100]]
  return [list $hold [expr { min($read, $write) }]]
}

proc bank_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The buffer in front of an instance pin goes again, and the pin returns to the buffer's input net.
proc bank_unbuffer { iterm } {
  set buffer_net [$iterm getNet]
  set buffer [bank_driver $buffer_net]
  set upper [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upper
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
}

set banks {}
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    lappend banks [$inst getName]
  }
}
set count 0
foreach bank $banks {
  set inst [$block findInst $bank]
  set name [get_full_name [get_cells $bank]]
  set clock_iterm [$inst findITerm clk]
  set clock_pin [get_pins $name/clk]
  set leaf [$clock_iterm getNet]
  set start [bank_arrival $clock_pin]
  lassign [bank_slacks $name] start_hold start_setup

  # The gate above the bank's leaf.
  set gate [bank_driver $leaf]
  while { $gate != "" && ![string match ICG* [[$gate getMaster] getName]] } {
    set gate [bank_driver [[$gate findITerm A] getNet]]
  }
  if { $gate == "" } {
    error "bank clock: no clock gate above $bank"
  }
  set gated [[$gate findITerm GCLK] getNet]

  # The bank's own branch from the gate, then delay in front of it. The branch buffer stands beside the
  # gate, so that the gate's own tree sees one input and a short wire; placed at the bank, its long input
  # wire on the gate's net delayed the whole tree behind the issue section's gate and spread the top's
  # registers 100 ps at SS.
  set dbu [$block getDefUnits]
  lassign [$gate getLocation] gate_x gate_y
  insert_buffer -buffer_cell $::env(BANK_CLOCK_CELL) -load_pins $clock_pin \
    -location [list [expr { double($gate_x) / $dbu }] [expr { double($gate_y) / $dbu }]] \
    -buffer_name clock_bank_$count -net_name clock_bank_net_$count
  set branch [bank_driver [$clock_iterm getNet]]
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $gated
  estimate_parasitics -placement
  set branch_pin [get_pins [get_full_name [get_cells [$branch getName]]]/A]
  set delays 0
  while { [bank_arrival $clock_pin] < $flop_mean - $::env(BANK_EARLY_PS) && $delays < 12 } {
    insert_buffer -buffer_cell $::env(BANK_DELAY_CELL) -load_pins $branch_pin \
      -location [list [expr { double($gate_x) / $dbu }] [expr { double($gate_y) / $dbu }]] \
      -buffer_name clock_bank_delay_${count}_$delays -net_name clock_bank_delay_net_${count}_$delays
    estimate_parasitics -placement
    incr delays
  }
  set arrival [bank_arrival $clock_pin]
  lassign [bank_slacks $name] hold setup
  if { $hold > $start_hold && $setup >= $::env(BANK_SETUP_PS) } {
    puts [format "Bank clock: %s on a branch of %s with %d delay buffers, %.1f to %.1f ps at SS (flops' mean %.1f ps), hold %.1f to %.1f ps at FF, setup %.1f ps" \
      $bank [$gate getName] $delays $start $arrival $flop_mean $start_hold $hold $setup]
    incr count
    continue
  }

  # The branch goes again, delay buffers first.
  set branch_iterm [$branch findITerm A]
  for { set i 0 } { $i < $delays } { incr i } {
    bank_unbuffer $branch_iterm
  }
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $leaf
  bank_unbuffer $clock_iterm
  estimate_parasitics -placement
  puts [format "Bank clock: %s kept on its leaf at %.1f ps at SS, hold %.1f ps at FF (%.1f ps with a branch of its own, setup %.1f ps)" \
    $bank $start $start_hold $hold $setup]
}
if { $count > 0 } {
  detailed_placement
}
