# SCAN CHAINS BY LOCATION
# Each quarter of the flops, west to east, forms one chain that runs down the west half of the
# quarter and back up the east half, so it starts and ends near its north pins. SDFH has only
# QN, so every link inverts: scan_chains_placed.tsv gives the order and the polarity at each SI
# pin and scan output, with instance names as the netlist spells them. The hook behind the clock
# tree orders the chains again and writes the table for the shift simulation, scan_chains.tsv.

# Spare clusters come first, so that their flops are stitched with the others.
if { $::env(SPARE_CELLS) } {
  source [file join [file dirname [info script]] .. spare_cells.tcl]
}

set block [ord::get_db_block]
set db [ord::get_db]
set chains 4
set band [expr { 6 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders flops in bands of the given height, from the top when downward is set, each band
# walked in the opposite direction to the one before.
proc serpentine { flops band downward } {
  set bands [dict create]
  foreach flop $flops {
    lassign [center $flop] x y
    dict lappend bands [expr { $y / $band }] [list $x $flop]
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer [expr { $downward ? "-decreasing" : "-increasing" }] [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if { !$eastward } {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set eastward [expr { !$eastward }]
  }
  return $order
}

proc buffer_at_pin { block master name bterm in_net out_net } {
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { [$core yMax] - [$master getHeight] }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  return $inst
}

# SCAN FLOPS, WEST TO EAST
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops [list [lindex [center $inst] 0] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set total [llength $flops]
if { $total < $chains } {
  error "scan chains: only $total scan flops"
}

# OLD SCAN OUTPUTS
# The netlist ties every scan_out low. The ties go, and each port gets a net of its own.
set tie_nets {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if { $net != "NULL" } {
    $bterm disconnect
    lappend tie_nets $net
  }
}
foreach net [lsort -unique $tie_nets] {
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      error "scan_out net [$net getName] is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# STITCH
set lines [list [join {chain position pin inverted} "\t"]]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $total / $chains }]
  set last [expr { ($chain + 1) * $total / $chains - 1 }]
  set quarter [lrange $flops $first $last]
  set middle [expr { [llength $quarter] / 2 }]
  set order [concat [serpentine [lrange $quarter 0 [expr { $middle - 1 }]] $band 1] \
    [serpentine [lrange $quarter $middle end] $band 0]]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set link [odb::dbNet_create $block "scan_chain${chain}_in"]
  buffer_at_pin $block $port_buffer "scan_chain${chain}_in_buffer" $in_port $in_net $link
  lappend lines [join [list $chain 0 [$in_port getName] 0] "\t"]

  set position 0
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    incr position
    set name [string map { "\\" "" } [$flop getName]]
    lappend lines [join [list $chain $position $name/SI [expr { ($position - 1) % 2 }]] "\t"]

    set output [$flop findITerm QN]
    set link [$output getNet]
    if { $link == "NULL" } {
      set link [odb::dbNet_create $block "scan_chain${chain}_link$position"]
      $output connect $link
    }
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  buffer_at_pin $block $port_buffer "scan_chain${chain}_out_buffer" $out_port $link $out_net
  lappend lines [join [list $chain [incr position] [$out_port getName] [expr { ($position - 1) % 2 }]] "\t"]
  puts "Scan chain $chain: [llength $order] flops, [$in_port getName] to [$out_port getName]"
}

# Every scan flop is on exactly one chain.
if { [llength $lines] != $total + 2 * $chains + 1 } {
  error "scan chains: [expr { [llength $lines] - 2 * $chains - 1 }] of $total flops stitched"
}

set table [open $::env(RESULTS_DIR)/scan_chains_placed.tsv w]
puts $table [join $lines "\n"]
close $table

# The port buffers came after the grid, so their supply pins join it here.
global_connect
