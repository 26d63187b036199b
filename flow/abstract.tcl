# PLACED STAGE VIEWS, ONE CORNER
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/3_place.odb

# The views are timed without the ports' driving cells. A driving cell on the clock port would
# be counted into every arc of the model, and the top adds its own drivers anyway.
set constraints [open $::env(RESULTS_DIR)/3_place.sdc]
set lines [split [read $constraints] "\n"]
close $constraints
set undriven_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
set constraints [open $undriven_sdc w]
puts $constraints [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $constraints
read_sdc $undriven_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { ![file exists $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef] ||
     [file mtime $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef] < [file mtime $::env(RESULTS_DIR)/3_place.odb] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
