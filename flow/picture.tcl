# PLACED LEVEL PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
  if { $lef != "" } {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

gui::fit
# Signal and clock wiring over the cells; the grid and the fill would hide both.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# 900 pixels along the longer side of the die
set die [[ord::get_db_block] getDieArea]
set width [expr { round(900.0 * [$die dx] / max([$die dx], [$die dy])) }]
save_image -area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $coordinate
}] -width $width $::env(PICTURE_PNG)
