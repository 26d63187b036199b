# PIN TRACKS
# Tracks of a layer inside [low, high] that keep one pitch clear of every supply wire.
proc free_tracks { block layer_name low high } {
  set dbu [$block getDefUnits]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr { [$layer getDirection] == "HORIZONTAL" }]
  set tracks [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]
  set clearance [$layer getPitch]

  set blocked {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] != $layer } {
          continue
        }
        if { $horizontal } {
          lappend blocked [list [expr { [$wire yMin] - $clearance }] [expr { [$wire yMax] + $clearance }]]
        } else {
          lappend blocked [list [expr { [$wire xMin] - $clearance }] [expr { [$wire xMax] + $clearance }]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if { $track < $low * $dbu || $track > $high * $dbu } {
      continue
    }
    set clear 1
    foreach range $blocked {
      if { $track >= [lindex $range 0] && $track <= [lindex $range 1] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free [expr { $track / double($dbu) }]
    }
  }
  return $free
}

# Spreads the pins evenly over the free tracks, in the order given.
proc spread { pins tracks } {
  set count [llength $pins]
  if { $count > [llength $tracks] } {
    error "[llength $tracks] free tracks for $count pins"
  }
  set positions {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend positions [lindex $tracks [expr { int(($index + 0.5) * [llength $tracks] / $count) }]]
  }
  return $positions
}

proc bus_bits { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# Pins reach two pitches into the die from its edge.
proc pin_size { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDefUnits]
  set length [expr { 2.0 * [$layer getPitch] / $dbu }]
  set width [expr { [$layer getWidth] / double($dbu) }]
  if { [$layer getDirection] == "HORIZONTAL" } {
    return [list $length $width]
  }
  return [list $width $length]
}
