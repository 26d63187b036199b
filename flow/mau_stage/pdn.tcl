# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The M6 straps are the stage's supply pins. VDD and VSS alternate every half pitch, so the
# top's M8 straps can lie over them at the same pitch and be joined by via stacks along the
# whole overlap.
set strap_pitch 5.4
define_pdn_grid -name stage -voltage_domains CORE -pins M6
add_pdn_stripe -grid stage -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stage -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stage -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid stage -layer M6 -width 0.288 -spacing [expr { $strap_pitch / 2 - 0.288 }] \
  -pitch $strap_pitch -offset 1.35
add_pdn_connect -grid stage -layers {M1 M2}
add_pdn_connect -grid stage -layers {M2 M5}
add_pdn_connect -grid stage -layers {M5 M6}

# MACRO GRIDS
# The macros' supply pins run on M4. The register file is 8.4 um wide, so the stage's M5 straps
# cross it only once or twice a net, and its current crowded into those few V4 cuts. Each macro
# gets M5 pairs of its own every 1.08 um, joined to its pins and to the M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {0 0 0 0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
