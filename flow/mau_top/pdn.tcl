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
# Rails on M1 and M2, M5 and M6 straps over the top's own regions, and a mesh of M8 and M9 over
# the die. The stages' halos keep the M5 and M6 straps out of the channels, which leaves the
# lane tracks there free. M7 carries no straps, since it is the top's highest signal layer: the
# top's M6 straps lie a quarter pitch off the M8 straps, and M5 meets M8 by small stacks where
# they cross, not by stacks along a whole strap that would close M7 to vertical wires.
set m6_width 0.288
set m8_width 1.6
set m9_width 1.6
set m9_pitch [expr { 2 * $pitch }]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 1.0
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr { $gap - $m6_width }] \
  -pitch $pitch -offset [expr { $offset + $pitch / 4 }] -starts_with $first
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr { $gap - $m8_width }] \
  -pitch $pitch -offset $offset -starts_with $first
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr { $m9_pitch / 2 - $m9_width }] \
  -pitch $m9_pitch -offset [expr { $pitch / 2 }]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The M6 to M7 cuts of a stack would stand 34 nm apart and the M8 to M9 cuts break the wire
# rules at pdngen's own pitch, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# STAGE GRIDS
define_pdn_grid -name stages -voltage_domains CORE -macro -cells mau_stage
add_pdn_connect -grid stages -layers {M6 M8} -cut_pitch {0.078 0.078}

# SRAM GRIDS
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {0 0 0 0} -default
add_pdn_connect -grid srams -layers {M4 M5}
