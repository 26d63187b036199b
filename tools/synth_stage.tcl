# ARGUMENTS
# Output folder, ACTION_UNITS and the RTL files. An ACTION_UNITS of "-" keeps the RTL's own value, which
# sign-off compares the netlist against.
lassign $argv output_dir action_units
set rtl_files [lrange $argv 2 end]

source tools/synth_setup.tcl
read_liberty $kit_lib_dir/fakeram_256x128.lib
read_liberty $kit_lib_dir/fakeram_256x64.lib
read_liberty $kit_lib_dir/fakeregfile_128x64.lib

# SOURCES
# The wrappers of syn/ (clock gate, reset synchronizer) come as fixed cells of the kit; the RTL gives every other
# module.
foreach file $rtl_files {
  read_rtl -library_file $file
}
if {$action_units ne "-"} {
  read_rtl -parameter ACTION_UNITS=$action_units
}
read_rtl -top mau_stage {*}[lsort [glob syn/*.v]]

# Units stay modules where they stand, for the cell count by unit; the netlist is written flat.
set_keep_hierarchy -all -in_place

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/mau_stage.func.sdc

# SYNTHESIS
synthesize -stages $output_dir/stages
report_results > $output_dir/results.txt
report_estimate > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/paths.txt
report_cell_usage > $output_dir/cells_by_module.txt
write_netlist -flat -paths $output_dir/mau_stage.v
