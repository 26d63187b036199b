# BEHIND THE TREE
# Registers left alone on a leaf are delayed, the scan order is made again by the tree's leaves,
# then timing is repaired.

# REGISTERS ALONE ON A LEAF
# The tree builder leaves a register that stands apart, such as a stage's reset register beside
# its stage, alone on a leaf buffer, which often reaches it 10 ps or more before the other
# registers and took the top's skew over its limit. Such a register gets a buffer in front of its
# clock pin, but only where that brings it nearer its clock's mean arrival at the fast corner. A
# lone register on a deep branch comes late instead, and in release 1.1's strip revision the
# buffer put one 29 ps after the mean and the tree 47 ps wide at the slow corner.
# Macros alone on a leaf keep it, since their own insertion delay is balanced by the builder.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc lone_arrival { pin } {
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if { ![regexp {\(([a-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    error "lone registers: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $clock [expr { ($early + $late) / 2.0 }]]
}

set block [ord::get_db_block]
set lone_pins {}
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
  if { [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  lappend lone_pins [list [get_pins [get_full_name [get_cells [$inst getName]]]/[[$load getMTerm] getName]] $load]
}

set means [dict create]
set delayed 0
set kept 0
foreach entry $lone_pins {
  lassign $entry pin load
  lassign [lone_arrival $pin] clock before
  if { ![dict exists $means $clock] } {
    dict set means $clock [mean_clock_arrival $clock fast]
  }
  set mean [dict get $means $clock]
  set old_net [$load getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -buffer_name clock_delay_$delayed -net_name clock_delay_net_$delayed
  estimate_parasitics -placement
  set after [lindex [lone_arrival $pin] 1]
  if { abs($after - $mean) < abs($before - $mean) } {
    puts [format "Lone register: %s delayed, %.1f to %.1f ps, %s mean %.1f ps" \
      [get_full_name $pin] $before $after $clock $mean]
    incr delayed
    continue
  }

  # The buffer goes again, and the pin returns to its leaf.
  set buffer_net [$load getNet]
  foreach iterm [$buffer_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  $load disconnect
  $load connect $old_net
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  estimate_parasitics -placement
  puts [format "Lone register: %s kept on its leaf at %.1f ps, %s mean %.1f ps (%.1f ps with a buffer)" \
    [get_full_name $pin] $before $clock $mean $after]
  incr kept
}
puts "Clock tree: $delayed registers alone on a leaf delayed by a buffer, $kept kept on their leaf"
if { $delayed > 0 } {
  detailed_placement
}

source [file join [file dirname [info script]] early_capture.tcl]
source [file join [file dirname [info script]] .. spare_clock_attach.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] .. repair_after_tree.tcl]
