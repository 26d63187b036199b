# SCAN ORDER BEHIND THE TREE
# Each chain keeps its flops, its scan input and its end, but its order is made again once the
# tree stands: the flops under one leaf of the tree are linked in a row, and the leaves follow
# one another by location. Stitched by location alone, most links crossed from one gated branch
# to another, up to 40 ps apart, and hold repair put some 8,000 buffers on the scan inputs.
# The chains are read from the table of the placement step, which this step never rewrites, and
# their new order goes to scan_chains.tsv in the results.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column_width [expr { round(12.0 * $dbu) }]

proc reorder_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders items {x y payload} in columns from west to east, each walked opposite to the one
# before, and returns the payloads.
proc reorder_serpentine { items width } {
  set columns [dict create]
  foreach item $items {
    lassign $item x y payload
    dict lappend columns [expr { $x / $width }] [list $y $payload]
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

# Driver of a net behind any buffers: a port's name or the driving instance.
proc reorder_source { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return [expr { $driver == "" ? "" : [$driver getName] }]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# CHAINS AS STITCHED
set handle [open $::env(RESULTS_DIR)/scan_chains_placed.tsv]
gets $handle header
set chains [dict create]
while { [gets $handle line] >= 0 } {
  lassign [split $line "\t"] chain position pin inverted
  dict lappend chains $chain [list $pin $inverted]
}
close $handle

# Each chain is the rows before its run of top flops (ports and a stage's scan ports), the
# run itself and the rows after it.
set ::scan_lines [list $header]
dict for { chain rows } $chains {
  set first [lsearch -glob -index 0 $rows */SI]
  set last [expr { [llength $rows] - 1 - [lsearch -glob -index 0 [lreverse $rows] */SI] }]
  set before [lrange $rows 0 [expr { $first - 1 }]]
  set after [lrange $rows [expr { $last + 1 }] end]
  set head_pin [lindex $before end 0]
  set tail_pin [lindex $after 0 0]
  set flops {}
  foreach row [lrange $rows $first $last] {
    set pin [lindex $row 0]
    set inst [$block findInst [string range $pin 0 end-3]]
    if { $inst == "NULL" } {
      error "scan reorder: no flop for $pin in chain $chain"
    }
    lappend flops $inst
  }

  # The table must describe the chain as it stands, link by link.
  set previous [lindex [split $head_pin /] 0]
  foreach flop $flops {
    set source [reorder_source [[$flop findITerm SI] getNet]]
    if { $source != $previous } {
      error "scan reorder: [$flop getName]/SI of chain $chain is fed by '$source', not '$previous'"
    }
    set previous [$flop getName]
  }

  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  if { $tail_pin == "scan_ring_out" } {
    set tail_iterm [[$block findInst scan_ring_out_buffer] findITerm A]
  } elseif { [regexp {^(u_stage[0-9]+)/(.*)$} $tail_pin -> instance terminal] } {
    set tail_iterm [[$block findInst $instance] findITerm $terminal]
  } elseif { [regexp {^scan_out\[[0-9]+\]$} $tail_pin] } {
    set tail_iterm ""
    foreach iterm [[[$block findBTerm $tail_pin] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set tail_iterm [[$iterm getInst] findITerm A]
      }
    }
  } else {
    error "scan reorder: chain $chain ends at $tail_pin"
  }

  # Units by the clock net at their flops, a synchronizer's two stages as one unit. A chain
  # whose order another revision gave keeps it.
  set leaves [dict create]
  if { [info exists ::env(SCAN_ORDER_TABLE)] && $::env(SCAN_ORDER_TABLE) != "" } {
    set flops_in_order $flops
  } else {
    set flops_in_order {}
  }
  foreach flop $flops {
    set name [$flop getName]
    if { [string match *sync_stage2* $name] } {
      continue
    }
    set unit [list $flop]
    if { [string match *sync_stage1* $name] } {
      lappend unit [$block findInst [string map {sync_stage1 sync_stage2} $name]]
    }
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $unit
  }
  set groups {}
  dict for { leaf units } $leaves {
    set xs 0
    set ys 0
    set items {}
    foreach unit $units {
      lassign [reorder_center [lindex $unit 0]] x y
      set xs [expr { $xs + $x }]
      set ys [expr { $ys + $y }]
      lappend items [list $x $y $unit]
    }
    set count [llength $units]
    lappend groups [list [expr { $xs / $count }] [expr { $ys / $count }] \
      [reorder_serpentine $items $column_width]]
  }
  set order {}
  foreach group [reorder_serpentine $groups $column_width] {
    foreach unit $group {
      lappend order {*}$unit
    }
  }
  if { [llength $flops_in_order] } {
    set order $flops_in_order
  }
  if { [llength $order] != [llength $flops] } {
    error "scan reorder: chain $chain has [llength $flops] flops, [llength $order] reordered"
  }
  if { [string match *sync_stage1* [[lindex $order end] getName]] } {
    error "scan reorder: chain $chain would end on [[lindex $order end] getName]"
  }

  # RESTITCH
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $tail_iterm disconnect
  set link $head_net
  set position 0
  foreach row $before {
    lappend ::scan_lines [join [list $chain $position {*}$row] "\t"]
    incr position
  }
  set inversions [lindex $before end 1]
  foreach flop $order {
    [$flop findITerm SI] connect $link
    lappend ::scan_lines [join [list $chain $position [$flop getName]/SI [expr { $inversions % 2 }]] "\t"]
    incr position
    incr inversions
    set link [[$flop findITerm QN] getNet]
  }
  $tail_iterm connect $link
  foreach row $after {
    lappend ::scan_lines [join [list $chain $position [lindex $row 0] [expr { $inversions % 2 }]] "\t"]
    incr position
    if { [regexp {^(u_stage[0-9]+)/scan_out} [lindex $row 0]] } {
      error "scan reorder: chain $chain passes a stage after its top flops and before its end"
    }
  }
  puts "Scan reorder: chain $chain, [llength $order] flops under [dict size $leaves] clock nets"
}

# Buffers that repair put on the old links now drive nothing.
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1) } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "Scan reorder: $removed buffers of the old links removed"

set handle [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $handle [join $::scan_lines "\n"]
close $handle
