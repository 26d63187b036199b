# STAGE VIEWS, ONE CORNER
# VIEW_SOURCE names the database: 3_place for the early views of the top, 6_final for the
# routed views that the top is signed off with.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set source $::env(VIEW_SOURCE)
set routed [expr { $source == "6_final" }]
read_db $::env(RESULTS_DIR)/$source.odb

# The views are timed without the ports' driving cells. A driving cell on the clock port would
# be counted into every arc of the model, and the top adds its own drivers anyway.
set constraints [open $::env(CONSTRAINTS_SDC)]
set lines [split [read $constraints] "\n"]
close $constraints
set undriven_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
set constraints [open $undriven_sdc w]
puts $constraints [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $constraints
set ::clock_tree_built $routed
read_sdc $undriven_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# LEF AND PIN FILE
# Written once, in the first corner's session. The pin file gives each signal pin's layer and
# the middle of its shape, in um from the stage's origin.
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
if { ![file exists $lef] || [file mtime $lef] < [file mtime $::env(RESULTS_DIR)/$source.odb] } {
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set dbu [expr { double([$block getDefUnits]) }]
  set pins [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_pins.tsv w]
  puts $pins [join { pin layer x y } "\t"]
  set names [lmap bterm [$block getBTerms] {
    if { [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    $bterm getName
  }]
  foreach name [lsort -dictionary $names] {
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    puts $pins [format "%s\t%s\t%.3f\t%.3f" [$bterm getName] [[$box getTechLayer] getName] \
      [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2 / $dbu }]]
  }
  close $pins
}
