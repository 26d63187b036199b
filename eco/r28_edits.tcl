# CHANGE RECORD
set block [ord::get_db_block]
set spare_rows {}
set net_changes [dict create]
set touched_nets [dict create]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc mean_center { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc fail { message } {
  error "r28 eco: $message"
}

# REGISTERS AND NETS BY QUERY
proc register { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    fail "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterms { inst } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# A net and every net that buffers repeat from it.
proc buffered_nets { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer $inst] } {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $nets
}

# The net ahead of any buffers that drive this one.
proc buffer_root { net } {
  while { [set source [driver $net]] != "NULL" && [is_buffer [$source getInst]] } {
    set net [[lindex [input_iterms [$source getInst]] 0] getNet]
  }
  return $net
}

# The register's own value: an inverter on its QN, or a spare inverter when it has none.
proc true_net { flop signal } {
  set inverted [pin_net $flop QN]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] } {
      return [[output_iterm $inst] getNet]
    }
  }
  set inverter [take_spare INVx1 [list $flop] inverter $signal]
  connect_pin [$inverter findITerm A] $inverted
  return [new_output $inverter $signal]
}

# Cells of a register's next-state logic, back to the registers and ports that feed it.
proc next_state_cells { flop } {
  set cells [dict create]
  set nets [list [pin_net $flop D]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    set source [driver $net]
    if { $source == "NULL" } {
      continue
    }
    set inst [$source getInst]
    if { [dict exists $cells [$inst getName]] || [[$inst getMaster] isSequential] } {
      continue
    }
    dict set cells [$inst getName] 1
    foreach iterm [input_iterms $inst] {
      lappend nets [$iterm getNet]
    }
  }
  return $cells
}

# EDITS WITH THEIR RECORD
proc note_net { net side iterm } {
  set name [$net getName]
  dict set ::touched_nets $name $net
  if { ![dict exists $::net_changes $name] } {
    dict set ::net_changes $name [dict create added {} removed {} note {}]
  }
  if { $side in {added removed} } {
    dict with ::net_changes $name {
      lappend $side [pin_name $iterm]
    }
  } else {
    dict set ::net_changes $name note $side
  }
}

# dont_touch guards the spares and their tie nets against repair. It is lifted for the one edit only.
proc connect_pin { iterm net } {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set guarded [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if { $old != "NULL" } {
    lappend guarded $old [$old isDoNotTouch]
  }
  foreach { object state } $guarded {
    $object setDoNotTouch 0
  }
  if { $old != "NULL" } {
    $iterm disconnect
    note_net $old removed $iterm
  }
  $iterm connect $net
  note_net $net added $iterm
  foreach { object state } $guarded {
    $object setDoNotTouch $state
  }
}

proc new_net { name } {
  if { [$::block findNet $name] != "NULL" } {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  note_net $net new {}
  return $net
}

proc new_output { inst name } {
  set net [new_net $name]
  connect_pin [output_iterm $inst] $net
  return $net
}

# SPARES
# A cluster's spares are the cells named after it. A spare is free while its inputs are on the
# cluster's tie nets and a gate's output is open.
set clusters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[0-9]+)_([A-Za-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] } {
    dict lappend clusters $cluster $inst
  }
}
if { [dict size $clusters] == 0 } {
  fail "the layout has no spare cells"
}
set cluster_places [dict create]
dict for { cluster insts } $clusters {
  dict set cluster_places $cluster [mean_center $insts]
}

proc is_free_spare { inst } {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
  foreach iterm [input_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    if { $pin in {CLK SE SI} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] ni [list ${cluster}_high ${cluster}_low] } {
      return 0
    }
  }
  return [expr { [[$inst getMaster] isSequential] || [[output_iterm $inst] getNet] == "NULL" }]
}

# The clock port behind a flop's clock pin, through the tree's buffers and gates.
proc clock_port { inst } {
  set net [pin_net $inst CLK]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if { $source == "NULL" } {
      break
    }
    set gate [$source getInst]
    set input [expr { [string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A" }]
    set net [pin_net $gate $input]
  }
  return ""
}

# The free spare of a kind nearest the cells it will join, and for a flop on their clock.
proc take_spare { kind neighbours role signal { clock "" } } {
  set place [mean_center $neighbours]
  set best {}
  dict for { cluster insts } $::clusters {
    foreach inst $insts {
      if { [lindex [split [$inst getName] _] 2] != $kind || ![is_free_spare $inst] } {
        continue
      }
      if { $clock != "" && [clock_port $inst] != $clock } {
        continue
      }
      set reach [distance [center $inst] $place]
      if { $best == {} || $reach < [lindex $best 0] } {
        set best [list $reach $inst $cluster]
      }
    }
  }
  if { $best == {} } {
    fail "no free spare $kind[expr { $clock == "" ? "" : " on $clock" }] for $signal"
  }
  lassign $best reach inst cluster
  lappend ::spare_rows [list [$inst getName] [[$inst getMaster] getName] $cluster $role $signal \
    [format %.1f [expr { $reach / double([$::block getDefUnits]) }]]]
  return $inst
}

# A pin that leaves its net goes to a tie net of the nearest cluster.
proc tie_pin { iterm level } {
  set place [center [$iterm getInst]]
  set best {}
  dict for { cluster cluster_place } $::cluster_places {
    set reach [distance $cluster_place $place]
    if { $best == {} || $reach < [lindex $best 0] } {
      set best [list $reach $cluster]
    }
  }
  set net [$::block findNet [lindex $best 1]_$level]
  if { $net == "NULL" } {
    fail "cluster [lindex $best 1] has no tie net $level"
  }
  connect_pin $iterm $net
}

proc wire_gate { inst pins output } {
  dict for { pin net } $pins {
    connect_pin [$inst findITerm $pin] $net
  }
  return [new_output $inst $output]
}

# RING RESET COPY FOR THE COMMAND UNIT
# ring_reset_command follows ring_reset_synced || ring_reset on ring_clk. The spare holds its
# complement behind a NOR2, so its QN is the signal itself and needs no inverter.
set ring_reset_flop [register {ring_reset$*}]
set ring_reset_synced [pin_net $ring_reset_flop D]
set ring_reset [true_net $ring_reset_flop ring_reset]
set core_ring_sync [register {u_command_unit.u_ring_reset_sync.sync_stage1$*}]

set copy_flop [take_spare SDFHx1 [list $ring_reset_flop $core_ring_sync] "register, holds the complement" \
  ring_reset_command ring_clk]
set copy_nor [take_spare NOR2x1 [list [[driver $ring_reset_synced] getInst] [[driver $ring_reset] getInst] $copy_flop] \
  "next state, inverted" ring_reset_command]
set copy_next [wire_gate $copy_nor [dict create A $ring_reset_synced B $ring_reset] ring_reset_command_next_n]
connect_pin [$copy_flop findITerm D] $copy_next

# The QN net stays on the scan chain and takes the name of the register's signal.
set ring_reset_command [pin_net $copy_flop QN]
set chain_name [$ring_reset_command getName]
$ring_reset_command rename ring_reset_command
note_net $ring_reset_command "was $chain_name" {}
connect_pin [$core_ring_sync findITerm D] $ring_reset_command

# COMMAND CAPTURE
# Nothing is copied while the core sees the ring reset. The capture term is the capture gate's
# enable, and every reader of it moves behind an AND2 with the synchronized reset's complement,
# except the acknowledge's old next-state gate, which loses its register below.
set acknowledge_flop [register {u_command_unit.command_acknowledge$*}]
set accepted_flop [register {u_command_unit.accepted$*}]
set ring_sync_flop [register {u_command_unit.u_ring_reset_sync.sync_stage2$*}]
set request_sync_flop [register {u_command_unit.u_request_sync.sync_stage2$*}]
set capture_gate {}
foreach inst [$block getInsts] {
  if { [string match u_command_unit.u_capture_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] } {
    lappend capture_gate $inst
  }
}
if { [llength $capture_gate] != 1 } {
  fail "[llength $capture_gate] clock gates in u_command_unit.u_capture_gate"
}
set old_capture [buffer_root [pin_net $capture_gate ENA]]
set old_acknowledge_next [[driver [pin_net $acknowledge_flop D]] getInst]
set ring_in_reset_n [pin_net $ring_sync_flop QN]
set ring_in_reset [true_net $ring_sync_flop u_command_unit.ring_in_reset]

set capture_loads {}
foreach iterm [$old_capture getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] != $old_acknowledge_next } {
    lappend capture_loads $iterm
  }
}
set capture_and [take_spare AND2x2 [concat [list [[driver $old_capture] getInst]] \
  [lmap iterm $capture_loads { $iterm getInst }]] "capture term" u_command_unit.command_capture]
set command_capture [new_output $capture_and u_command_unit.command_capture]
foreach iterm $capture_loads {
  connect_pin $iterm $command_capture
}
connect_pin [$capture_and findITerm A] $old_capture
connect_pin [$capture_and findITerm B] $ring_in_reset_n

# COMMAND ACKNOWLEDGE
# Next state: command_capture | request_seen & (ring_in_reset | command_acknowledge)
#   | command_acknowledge & accepted, as NAND2(OAI21, AOI21).
set request_seen [true_net $request_sync_flop u_command_unit.request_seen]
set accepted [true_net $accepted_flop u_command_unit.accepted]
set acknowledge [true_net $acknowledge_flop u_command_unit.command_acknowledge]

set hold_gate [take_spare OAI21x1 [list $request_sync_flop $accepted_flop $acknowledge_flop] "hold term, inverted" \
  u_command_unit.command_acknowledge]
set hold_n [wire_gate $hold_gate [dict create A1 $request_seen A2 $accepted B $acknowledge] \
  u_command_unit.command_acknowledge_hold_n]
set set_gate [take_spare AOI21x1 [list $request_sync_flop $ring_sync_flop $capture_and] "set term, inverted" \
  u_command_unit.command_acknowledge]
set set_n [wire_gate $set_gate [dict create A1 $request_seen A2 $ring_in_reset B $command_capture] \
  u_command_unit.command_acknowledge_set_n]
set next_gate [take_spare NAND2x1 [list $hold_gate $set_gate $acknowledge_flop] "next state" \
  u_command_unit.command_acknowledge]
set acknowledge_next [wire_gate $next_gate [dict create A $hold_n B $set_n] u_command_unit.command_acknowledge_next]
connect_pin [$acknowledge_flop findITerm D] $acknowledge_next

# RING NODE CLEARS
# The node's both-reset term (its reset and its copy of the core reset) becomes its reset alone:
# the core reset's input of that gate goes high.
set core_reset_sync [register {u_ring_node.u_core_reset_sync.sync_stage2$*}]
set core_in_reset [true_net $core_reset_sync u_ring_node.core_in_reset]
set ring_reset_nets [lmap net [buffered_nets $ring_reset] { $net getName }]
set both_reset_pins {}
foreach iterm [$core_in_reset getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  foreach other [input_iterms [$iterm getInst]] {
    if { $other != $iterm && [$other getNet] != "NULL" && [[$other getNet] getName] in $ring_reset_nets } {
      lappend both_reset_pins $iterm $other
    }
  }
}
if { [llength $both_reset_pins] != 2 } {
  fail "[expr { [llength $both_reset_pins] / 2 }] gates combine u_ring_node.core_in_reset with ring_reset"
}
lassign $both_reset_pins both_reset_core both_reset_ring
set both_reset_gate [$both_reset_core getInst]
if { ![regexp {^N?AND[0-9]} [[$both_reset_gate getMaster] getName]] } {
  fail "the both-reset gate [$both_reset_gate getName] is [[$both_reset_gate getMaster] getName]"
}
set both_reset_term [[output_iterm $both_reset_gate] getNet]
set node_reset [$both_reset_ring getNet]
tie_pin $both_reset_core high

# COMMAND REQUEST
# A ring reset now raises the request. The request's next-state gate reads the both-reset term at
# an AND input: that input goes high, and the gate's output is ORed with the reset in an AO22.
set request_flop [register {u_ring_node.command_request$*}]
set request_gate [[driver [pin_net $request_flop D]] getInst]
set and_inputs [dict create OA211x2 {B C} OA21x2 {B} AND2x2 {A B} AND3x1 {A B C} AND4x1 {A B C D}]
set request_master [lindex [split [[$request_gate getMaster] getName] _] 0]
set request_reset_pins {}
foreach iterm [input_iterms $request_gate] {
  if { [$iterm getNet] == $both_reset_term } {
    lappend request_reset_pins $iterm
  }
}
if { [llength $request_reset_pins] != 1 || ![dict exists $and_inputs $request_master]
     || [[[lindex $request_reset_pins 0] getMTerm] getName] ni [dict get $and_inputs $request_master] } {
  fail "the request's next-state gate [$request_gate getName] does not read the both-reset term at one AND input"
}
tie_pin [lindex $request_reset_pins 0] high
set request_held [pin_net $request_flop D]

set request_or [take_spare AO22x1 [list $request_gate [[driver $node_reset] getInst] $request_flop] "next state" \
  u_ring_node.command_request]
set request_next [wire_gate $request_or [dict create A1 $request_held B1 $node_reset] \
  u_ring_node.command_request_next]
tie_pin [$request_or findITerm A2] high
tie_pin [$request_or findITerm B2] high
connect_pin [$request_flop findITerm D] $request_next

# STALE MARK
# outstanding_stale is gone from the patched RTL, and a ring reset now clears it for good. Its
# readers outside its own next-state logic take it as a constant 0.
set stale_flop [register {u_ring_node.outstanding_stale$*}]
set stale_logic [next_state_cells $stale_flop]
set stale_n [pin_net $stale_flop QN]
set stale [true_net $stale_flop u_ring_node.outstanding_stale]
set stale_readers 0
foreach { net constant } [list $stale low $stale_n high] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [dict exists $stale_logic [$inst getName]] || [[$iterm getMTerm] getName] == "SI"
         || [$inst getName] == [[[driver $stale] getInst] getName] } {
      continue
    }
    tie_pin $iterm $constant
    incr stale_readers
  }
}
if { $stale_readers == 0 } {
  fail "u_ring_node.outstanding_stale has no reader outside its own logic"
}
