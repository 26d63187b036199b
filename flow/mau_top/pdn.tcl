# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PHASES FROM THE STAGES
# The M8 straps lie over the stages' M6 supply pins at their pitch, so via stacks join them
# along the whole overlap.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set stage [$block findInst u_stage0]
set stage_master [$stage getMaster]

proc strap_centers { master net_name layer_name } {
  set centers {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] == $layer_name } {
        lappend centers [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  return [lsort -integer $centers]
}

set vdd_centers [strap_centers $stage_master VDD M6]
set vss_centers [strap_centers $stage_master VSS M6]
if { [llength $vdd_centers] < 2 || [llength $vss_centers] < 1 } {
  error "mau_stage has no M6 supply straps to align to"
}
set pitch [expr { [lindex $vdd_centers 1] - [lindex $vdd_centers 0] }]
set origin [expr { [lindex [$stage getOrigin] 1] - [$core yMin] }]
set vdd_phase [expr { ($origin + [lindex $vdd_centers 0]) % $pitch }]
set vss_phase [expr { ($origin + [lindex $vss_centers 0]) % $pitch }]
if { $vdd_phase < $vss_phase } {
  set first POWER
  set offset $vdd_phase
  set gap [expr { $vss_phase - $vdd_phase }]
} else {
  set first GROUND
  set offset $vss_phase
  set gap [expr { $vdd_phase - $vss_phase }]
}
set pitch [expr { $pitch / double($dbu) }]
set offset [expr { $offset / double($dbu) }]
set gap [expr { $gap / double($dbu) }]
puts [format "Strap phases: pitch %.3f um, first %s at %.3f um, the other %.3f um above" \
  $pitch $first $offset $gap]

# STANDARD CELL GRID
# Rails on M1 and M2, M5 and M6 straps over the top's own regions, M7 straps and a mesh of M8
# and M9 over the die. The stages' halos keep the M5 and M6 straps out of the channels, which
# leaves the lane tracks there free. The top's M6 straps lie a quarter pitch off the M8 straps.
# The deck allows M6 and M7 shapes no wider than 0.64 um across their direction, so no stack
# may land on the 1.6 um M8 straps from M6: M5 and the M6 straps reach M8 through narrow M7
# straps, with stacks only where these cross. Each net has an M7 strap every pitch.
set m6_width 0.288
set m7_width 0.288
set m7_offset 1.35
set m8_width 1.6
set m9_width 1.6
# The M9 straps are the block's supply pins, where the chip's bumps feed it. Each net has one
# every pitch, so a bump pad of 25 um covers four or five straps of its net.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 1.0
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr { $gap - $m6_width }] \
  -pitch $pitch -offset [expr { $offset + $pitch / 4 }] -starts_with $first
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr { $pitch / 2 - $m7_width }] \
  -pitch $pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr { $gap - $m8_width }] \
  -pitch $pitch -offset $offset -starts_with $first
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr { $pitch / 2 - $m9_width }] \
  -pitch $pitch -offset [expr { $pitch / 2 }]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's own cut pitch leaves 34 nm between V6 cuts where the deck wants 45, and its M8 to M9
# arrays break the wire rules, so these get wider cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# STAGE GRIDS
# The stages' M6 supply pins lie under the M8 straps of their net and meet them through M7
# straps that this grid lays over each stage in place of the die's. They stand in VDD and VSS
# pairs every pitch from the stage's own origin, so every copy is fed at the same points of
# its pins, the points that the stage is signed off with. One pair straddles the middle of
# the pins, where sign-off lumps the current that a hardened block draws from each pin shape.
set stage_middle [expr { ([$stage_master getWidth] / 2) / double($dbu) }]
set pair_spacing 0.512
set pair_offset [expr { fmod($stage_middle - ($m7_width + $pair_spacing) / 2, $pitch) }]
define_pdn_grid -name stages -voltage_domains CORE -macro -cells mau_stage
add_pdn_stripe -grid stages -layer M7 -width $m7_width -spacing $pair_spacing -pitch $pitch \
  -offset $pair_offset -starts_with POWER
add_pdn_connect -grid stages -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid stages -layers {M7 M8} -cut_pitch {0.08 0.08}

# SRAM GRIDS
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {0 0 0 0} -default
add_pdn_connect -grid srams -layers {M4 M5}
