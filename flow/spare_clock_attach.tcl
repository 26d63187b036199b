# SPARE FLOPS ON THE LEAVES
# Each spare flop whose clock pin came off before the tree takes the nearest leaf of its own
# clock, by the place of the leaf's driver. A leaf counts only if it clocks registers and no
# clock gate, since the builder also names the nets into the gates leaves. Leaves behind a clock
# gate are passed by, so a spare flop's clock is always free running, as a fix may need.
set block [ord::get_db_block]

proc leaf_root { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc driver_center { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [[$iterm getInst] getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

if { [info exists ::spare_flop_clocks] && [dict size $::spare_flop_clocks] > 0 } {
  set leaves [dict create]
  foreach net [$block getNets] {
    if { ![string match clknet_leaf_* [$net getName]] } {
      continue
    }
    set flops 0
    set gates 0
    foreach iterm [$net getITerms] {
      set kind [[[$iterm getInst] getMaster] getName]
      if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} $kind] } {
        incr flops
      } elseif { [$iterm isInputSignal] && [string match ICG* $kind] } {
        incr gates
      }
    }
    if { $flops == 0 || $gates > 0 } {
      continue
    }
    set root [leaf_root $net]
    set place [driver_center $net]
    if { $root != "" && $place != {} } {
      dict lappend leaves $root [list $net {*}$place]
    }
  }

  set attached 0
  dict for { name clock } $::spare_flop_clocks {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "spare flops: $name is gone"
    }
    if { ![dict exists $leaves $clock] } {
      error "spare flops: no ungated leaf of $clock"
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best {}
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf net leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $net]
      }
    }
    [$inst findITerm CLK] connect [lindex $best 1]
    incr attached
  }
  puts "Spare flops: $attached clock pins on the nearest leaf of their clock"
}
