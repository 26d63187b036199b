# ARGUMENTS
# Output folder and the RTL files.
lassign $argv output_dir
set rtl_files [lrange $argv 1 end]

source tools/synth_setup.tcl
read_liberty $kit_lib_dir/fakeram7_64x256.lib

# SOURCES
# The stage is hardened on its own and stays a black box here. The wrappers of syn/ (clock gate, reset
# synchronizer) come as fixed cells of the kit; the RTL gives every other module.
foreach file $rtl_files {
  read_rtl -library_file $file
}
read_rtl -top mau_top -blackbox mau_stage {*}[lsort [glob syn/*.v]]

# Units stay modules where they stand, for the cell count by unit; the netlist is written flat.
set_keep_hierarchy -all -in_place

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/mau_top.func.sdc

# SYNTHESIS
synthesize -stages $output_dir/stages
report_results > $output_dir/results.txt
report_estimate > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/paths.txt
report_cell_usage > $output_dir/cells_by_module.txt
write_netlist -flat -paths $output_dir/mau_top.v
