# PORT SLACK OF THE ROUTED STAGE
# The worst setup and hold slack of each group of the stage's ports in the functional constraints, whose
# budgets are the specification's, at one corner (CORNER) from the routed netlist and parasitics in RESULTS.
source scripts/timing_setup.tcl

foreach name {CORNER RESULTS WORK_DIR} {
  if {![info exists ::env($name)]} {
    puts "PORT SLACK ERROR $name is not set"
    exit 2
  }
}
foreach file {6_final.v 6_final.spef} {
  if {![file readable $::env(RESULTS)/$file]} {
    puts "PORT SLACK ERROR cannot read $::env(RESULTS)/$file"
    exit 2
  }
}

read_kit_views $::env(CORNER) $::env(WORK_DIR)
read_verilog $::env(RESULTS)/6_final.v
link_design mau_stage
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/mau_stage.func.sdc
set_propagated_clock [all_clocks]

# GROUPS
set groups {
  "lane inputs"   from {in_valid* in_token* in_data0* in_data1*}
  "control inputs" from {freeze core_rst_n}
  "lane outputs"  to   {out_valid* out_token* out_data0* out_data1*}
  "release_out"   to   {release_out*}
}

foreach {group side pattern} $groups {
  set words {}
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -$side [get_ports $pattern] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "PORT SLACK ERROR no $check path for $group"
      exit 2
    }
    set path [lindex $paths 0]
    set far [expr {$side eq "from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    lappend words [format "%s %+.1f ps (%s)" $check [get_property $path slack] [get_full_name $far]]
  }
  puts [format "PORT SLACK %s %s: %s" $::env(CORNER) $group [join $words ", "]]
}
