# BEHIND THE TREE
# Registers left alone on a leaf are delayed, the scan order is made again by the tree's leaves,
# then timing is repaired.

# REGISTERS ALONE ON A LEAF
# The tree builder leaves a register that stands apart, such as a stage's reset register beside
# its stage, alone on a leaf buffer, which reaches it 10 ps or more before the other registers and
# took the top's skew over its limit. Each such register gets a buffer in front of its clock pin.
# Macros alone on a leaf keep it, since their own insertion delay is balanced by the builder.
set block [ord::get_db_block]
set delayed 0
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
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
    -load_pins [get_pins [get_full_name [get_cells [$inst getName]]]/[[$load getMTerm] getName]] \
    -buffer_name clock_delay_$delayed -net_name clock_delay_net_$delayed
  incr delayed
}
puts "Clock tree: $delayed registers alone on a leaf delayed by a buffer"
if { $delayed > 0 } {
  detailed_placement
}

source [file join [file dirname [info script]] early_capture.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] .. repair_after_tree.tcl]
