# SCAN ORDER BY CLOCK LEAF
# Stitched by location alone, many scan links joined flops of two gated clock branches up to
# 22 ps apart, and hold repair put about 1,000 buffers on scan inputs. Once the tree stands, each
# chain keeps its flops, its scan input and its end, but is linked again: the flops under one
# leaf in a row, and the leaves one after another by location. The order of the placement step
# is read from scan_chains_placed.tsv, which this step never rewrites, so the step can be redone
# from the placed database. The new order goes to scan_chains.tsv.

set block [ord::get_db_block]
set column_width [expr { round(12.0 * [$block getDefUnits]) }]

proc leaf_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders items {x y payload} in columns from west to east, the first walked from the north when
# downward is set and each after it opposite to the one before, and returns the payloads.
proc column_order { items width downward } {
  set columns [dict create]
  foreach item $items {
    lassign $item x y payload
    dict lappend columns [expr { $x / $width }] [list $y $payload]
  }
  set order {}
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -integer -index 0 [dict get $columns $key]]
    if { $downward } {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 1]
    }
    set downward [expr { !$downward }]
  }
  return $order
}

# Driver of a net behind any buffers, as a port or instance name, and the buffers passed.
proc link_source { net } {
  set buffers {}
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $buffers]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return [list "" $buffers]
    }
    if { ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return [list [$driver getName] $buffers]
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $buffers]
}

# CHAINS AS PLACED
set flop_by_name [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set flop_by_name [string map { "\\" "" } [$inst getName]] $inst
  }
}

set handle [open $::env(RESULTS_DIR)/scan_chains_placed.tsv]
gets $handle header
set chains [dict create]
while { [gets $handle line] >= 0 } {
  lassign [split $line "\t"] chain position pin inverted
  dict lappend chains $chain $pin
}
close $handle

set lines [list $header]
set link_buffers {}
dict for { chain pins } $chains {
  set in_port [lindex $pins 0]
  set out_port [lindex $pins end]
  set flops {}
  foreach pin [lrange $pins 1 end-1] {
    set name [string range $pin 0 end-3]
    if { ![dict exists $flop_by_name $name] } {
      error "scan reorder: no scan flop for $pin in chain $chain"
    }
    lappend flops [dict get $flop_by_name $name]
  }
  set tail [[$block findInst scan_chain${chain}_out_buffer] findITerm A]

  # The table must describe the chain as it stands, link by link.
  set previous $in_port
  foreach load [concat [lmap flop $flops { $flop findITerm SI }] [list $tail]] {
    lassign [link_source [$load getNet]] source buffers
    if { $source != $previous } {
      error "scan reorder: [[$load getInst] getName] of chain $chain is fed by '$source', not '$previous'"
    }
    if { $previous != $in_port } {
      lappend link_buffers {*}$buffers
    }
    set previous [[$load getInst] getName]
  }

  # FLOPS BY LEAF
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for { leaf members } $leaves {
    set x_sum 0
    set y_sum 0
    set items {}
    foreach flop $members {
      lassign [leaf_center $flop] x y
      set x_sum [expr { $x_sum + $x }]
      set y_sum [expr { $y_sum + $y }]
      lappend items [list $x $y $flop]
    }
    set count [llength $members]
    lappend groups [list [expr { $x_sum / $count }] [expr { $y_sum / $count }] $items]
  }

  # LEAVES, DOWN THE WEST HALF AND UP THE EAST HALF
  # As at placement, so that the chain starts and ends near its north pins. A walk across the
  # chain's columns from west to east ended up to 180 um from them on a functional QN net.
  set groups [lsort -integer -index 0 $groups]
  set middle [expr { [llength $groups] / 2 }]
  set order {}
  foreach group [lsort -integer -decreasing -index 1 [lrange $groups 0 [expr { $middle - 1 }]]] {
    lappend order {*}[column_order [lindex $group 2] $column_width 1]
  }
  foreach group [lsort -integer -index 1 [lrange $groups $middle end]] {
    lappend order {*}[column_order [lindex $group 2] $column_width 0]
  }
  if { [llength $order] != [llength $flops] } {
    error "scan reorder: chain $chain has [llength $flops] flops, [llength $order] reordered"
  }

  # RESTITCH
  set link [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $tail disconnect
  lappend lines [join [list $chain 0 $in_port 0] "\t"]
  set position 0
  foreach flop $order {
    incr position
    [$flop findITerm SI] connect $link
    set name [string map { "\\" "" } [$flop getName]]
    lappend lines [join [list $chain $position $name/SI [expr { ($position - 1) % 2 }]] "\t"]
    set link [[$flop findITerm QN] getNet]
  }
  $tail connect $link
  incr position
  lappend lines [join [list $chain $position $out_port [expr { ($position - 1) % 2 }]] "\t"]
  puts "Scan reorder: chain $chain, [llength $order] flops under [dict size $leaves] clock leaves"
}

# OLD LINK BUFFERS
# Buffers met on the old links behind a flop, nearest the scan input first, go once they drive
# nothing. The link from the scan input stays as it is, since the new first flop takes it.
set removed 0
foreach buffer $link_buffers {
  set net [[$buffer findITerm Y] getNet]
  if { [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Scan reorder: [llength $link_buffers] buffers on the old links, $removed of them removed"

set handle [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $handle [join $lines "\n"]
close $handle

source [file join [file dirname [info script]] state_bank_clock.tcl]
source [file join [file dirname [info script]] config_clock.tcl]
source [file join [file dirname [info script]] .. repair_after_tree.tcl]
