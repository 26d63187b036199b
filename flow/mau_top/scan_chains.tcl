# SCAN CHAINS BY LOCATION
# Sixteen core chains and one ring chain. Core chain 4s+c starts at scan_in[4s+c], passes a
# share of the top's own core flops and enters u_stage<s> at scan_in[c]; the stage's chain then
# leaves at its scan_out[c], which the netlist already ties to scan_out[4s+c]. The ring chain
# runs from scan_ring_in through every ring-domain flop to scan_ring_out. Each chain holds
# flops of one clock only, so no chain needs a lockup latch, and the script stops if one would.
#
# The core flops are taken in columns from west to east, each column walked in the direction
# opposite to the one before, and cut into sixteen runs of equal length, so the western runs
# go to the western stages. A synchronizer's first stage is always followed by its own second
# stage, so no chain ends on a first stage. Each SDFH has only QN, so every link inverts: the
# order and the polarity at each pin go to scan_chains_placed.tsv in the results, from which
# the order is made again behind the clock tree.

# Spare clusters come first, so that their flops are stitched with the others.
if { $::env(SPARE_CELLS) } {
  source [file join [file dirname [info script]] .. spare_cells.tcl]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set column_width [expr { round(12.0 * $dbu) }]
set stage_chains 4
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The clock port that a flop's clock pin is driven from, through buffers, inverters and clock
# gates; a second element counts the inversions on the way.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return [list "" 0]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return [list "" 0]
    }
    set gate [$driver getInst]
    set master_name [[$gate getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$gate findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      if { [string match INV* $master_name] || [string match CKINV* $master_name] } {
        incr inversions
      }
      set net [[$gate findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes $master_name [$gate getName]"
    }
  }
  error "clock of [$inst getName] is deeper than 64 cells"
}

# Orders units in columns from west to east, each walked opposite to the one before.
proc serpentine { units width } {
  set columns [dict create]
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    dict lappend columns [expr { $x / $width }] [list $y $unit]
  }
  set order {}
  set upward 1
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -integer -index 0 [dict get $columns $key]]
    if { !$upward } {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 1]
    }
    set upward [expr { !$upward }]
  }
  return $order
}

proc buffer_at_pin { block master name bterm in_net out_net } {
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  return $inst
}

# SCAN FLOPS BY CLOCK
# A unit is one flop, or a synchronizer's two stages in their order.
set flops [dict create]
set inverted_clocks {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [clock_root $inst] root inversions
  if { $inversions % 2 } {
    lappend inverted_clocks [$inst getName]
  }
  dict lappend flops $root $inst
}
if { [llength $inverted_clocks] > 0 } {
  error "scan chains: flops on an inverted clock: [lrange $inverted_clocks 0 9]"
}
set roots [lsort [dict keys $flops]]
if { $roots != {core_clk ring_clk} } {
  error "scan chains: flops clocked from {$roots}, expected core_clk and ring_clk"
}

proc units_of { block flops } {
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if { [string match *sync_stage2* $name] } {
      continue
    }
    if { [string match *sync_stage1* $name] } {
      set second [$block findInst [string map {sync_stage1 sync_stage2} $name]]
      if { $second == "NULL" } {
        error "scan chains: $name has no second stage"
      }
      lappend units [list $inst $second]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# OLD RING SCAN OUTPUT
# The netlist ties scan_ring_out low. The tie goes, and the port gets a net of its own.
set ring_out_port [$block findBTerm scan_ring_out]
set tie_net [$ring_out_port getNet]
if { $tie_net != "NULL" } {
  $ring_out_port disconnect
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      error "scan_ring_out is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $tie_net
}

# STITCHING
# Links the units in order from head_net and returns the last flop's output net. Table rows
# go to the global list scan_lines.
proc stitch { block chain units head_net first_position { inversions 0 } } {
  global scan_lines
  set link $head_net
  set position $first_position
  foreach unit $units {
    foreach flop $unit {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $link
      incr position
      lappend scan_lines [join [list $chain $position [$flop getName]/SI \
        [expr { ($inversions + $position - $first_position - 1) % 2 }]] "\t"]
      set output [$flop findITerm QN]
      set link [$output getNet]
      if { $link == "NULL" } {
        set link [odb::dbNet_create $block "scan_${chain}_link$position"]
        $output connect $link
      }
    }
  }
  set last [lindex $units end end]
  if { [string match *sync_stage1* [$last getName]] } {
    error "scan chain $chain ends on synchronizer stage [$last getName]"
  }
  return [list $link $position]
}

set ::scan_lines [list [join {chain position pin inverted} "\t"]]

# CORE CHAINS
# Behind the stage, the polarity of the top's flops follows from the stage chain's length,
# which its own table gives.
set after_stage [expr { $::env(SCAN_TOP_RUN) == "after_stage" }]
set stage_lengths [dict create]
if { $after_stage } {
  set handle [open $::env(STAGE_VIEWS)/mau_stage_scan_chains.tsv]
  gets $handle header
  while { [gets $handle line] >= 0 } {
    lassign [split $line "\t"] stage_chain position pin inverted
    if { [string match */SI $pin] } {
      dict incr stage_lengths $stage_chain
    }
  }
  close $handle
}
set core_units [serpentine [units_of $block [dict get $flops core_clk]] $column_width]
set chains [expr { 4 * $stage_chains }]
set core_total [llength $core_units]

# ORDER OF ANOTHER REVISION
# With SCAN_ORDER_TABLE, a revision's final chain table, each chain takes that table's flops in
# its order, so that a revision laid out again keeps the netlist of the one it follows.
set given_order [expr { [info exists ::env(SCAN_ORDER_TABLE)] && $::env(SCAN_ORDER_TABLE) != "" }]
set given [dict create]
if { $given_order } {
  set handle [open $::env(SCAN_ORDER_TABLE)]
  gets $handle header
  while { [gets $handle line] >= 0 } {
    lassign [split $line "\t"] chain position pin inverted
    if { ![string match */SI $pin] || [string match u_stage* $pin] } {
      continue
    }
    set inst [$block findInst [string range $pin 0 end-3]]
    if { $inst == "NULL" } {
      error "scan chains: no flop for $pin of $::env(SCAN_ORDER_TABLE)"
    }
    dict lappend given $chain [list $inst]
  }
  close $handle
  puts "Scan chains: the order of $::env(SCAN_ORDER_TABLE)"
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set stage [expr { $chain / $stage_chains }]
  set stage_chain [expr { $chain % $stage_chains }]
  set run [lrange $core_units [expr { $chain * $core_total / $chains }] \
    [expr { ($chain + 1) * $core_total / $chains - 1 }]]
  if { $given_order } {
    set run [dict get $given $chain]
  }

  if { $after_stage } {
    # The stage's scan output now feeds the first flop, and the last flop the output buffer.
    set stage_output [[$block findInst u_stage$stage] findITerm "scan_out\[$stage_chain\]"]
    set head_net [$stage_output getNet]
    set loads {}
    foreach iterm [$head_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || [llength [$head_net getBTerms]] != 0 } {
      error "u_stage$stage/scan_out\[$stage_chain\] does not drive one output buffer"
    }
    set output_buffer [lindex $loads 0]
    $output_buffer disconnect
    set stage_length [dict get $stage_lengths $stage_chain]
    lappend ::scan_lines [join [list $chain 0 "scan_in\[$chain\]" 0] "\t"] \
      [join [list $chain 1 "u_stage$stage/scan_in\[$stage_chain\]" 0] "\t"] \
      [join [list $chain 2 "u_stage$stage/scan_out\[$stage_chain\]" [expr { $stage_length % 2 }]] "\t"]
    lassign [stitch $block $chain $run $head_net 2 $stage_length] tail position
    $output_buffer connect $tail
    incr position
    lappend ::scan_lines [join [list $chain $position "scan_out\[$chain\]" \
      [expr { ($stage_length + $position - 3) % 2 }]] "\t"]
    puts "Scan chain $chain: u_stage$stage chain $stage_chain, then [llength [concat {*}$run]] top flops"
    continue
  }

  # The port's net, behind its input buffer, now feeds the first flop instead of the stage.
  set stage_input [[$block findInst u_stage$stage] findITerm "scan_in\[$stage_chain\]"]
  set head_net [$stage_input getNet]
  if { $head_net == "NULL" } {
    error "u_stage$stage/scan_in\[$stage_chain\] is not connected"
  }
  $stage_input disconnect
  lappend ::scan_lines [join [list $chain 0 "scan_in\[$chain\]" 0] "\t"]
  lassign [stitch $block $chain $run $head_net 0] tail position
  $stage_input connect $tail
  incr position
  lappend ::scan_lines [join [list $chain $position "u_stage$stage/scan_in\[$stage_chain\]" \
    [expr { ($position - 1) % 2 }]] "\t"]
  puts "Scan chain $chain: [llength [concat {*}$run]] top flops, then u_stage$stage chain $stage_chain"
}

# RING CHAIN
set ring_units [serpentine [units_of $block [dict get $flops ring_clk]] $column_width]
if { $given_order } {
  set ring_units [dict get $given ring]
}
set ring_in_port [$block findBTerm scan_ring_in]
set ring_in_net [$ring_in_port getNet]
if { $ring_in_net == "NULL" } {
  set ring_in_net [odb::dbNet_create $block scan_ring_in]
  $ring_in_port connect $ring_in_net
}
set head_net [odb::dbNet_create $block scan_ring_head]
buffer_at_pin $block $port_buffer scan_ring_in_buffer $ring_in_port $ring_in_net $head_net
lappend ::scan_lines [join [list ring 0 scan_ring_in 0] "\t"]
lassign [stitch $block ring $ring_units $head_net 0] tail position
set ring_out_net [odb::dbNet_create $block scan_ring_out]
$ring_out_port connect $ring_out_net
buffer_at_pin $block $port_buffer scan_ring_out_buffer $ring_out_port $tail $ring_out_net
lappend ::scan_lines [join [list ring [incr position] scan_ring_out [expr { ($position - 1) % 2 }]] "\t"]
puts "Scan chain ring: [llength [concat {*}$ring_units]] flops, scan_ring_in to scan_ring_out"

# Every scan flop is on exactly one chain.
set stitched [expr { [llength $::scan_lines] - 1 - (2 + 2 * $after_stage) * $chains - 2 }]
set total [expr { [llength [dict get $flops core_clk]] + [llength [dict get $flops ring_clk]] }]
if { $stitched != $total } {
  error "scan chains: $stitched of $total flops stitched"
}

set table [open $::env(RESULTS_DIR)/scan_chains_placed.tsv w]
puts $table [join $::scan_lines "\n"]
close $table

# The port buffers came after the grid, so their supply pins join it here.
global_connect
