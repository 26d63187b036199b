# HOLD BEFORE REPAIR
# Every end that misses the hold margin at the fast corner is counted by the class of its worst
# path: the register group and pin at the end, and the port or register group where it starts.
# The worst path of the largest classes is printed with the clock arrival at both ends, so the
# cause of each class can be read before repair hides it. Goes to hold_census.rpt in the reports.

proc census_group { pin } {
  set name [get_full_name $pin]
  if { [get_property $pin is_port] } {
    return "port [regsub {\[[0-9]+\]$} $name {}]"
  }
  set inst [get_full_name [get_property $pin instance]]
  regsub {\$.*$} $inst {} inst
  regsub -all {\\} $inst {} inst
  regsub {\[[0-9]+\]$} $inst {} inst
  return $inst
}

set census_margin $::env(HOLD_SLACK_MARGIN)
set census_file [open $::env(REPORTS_DIR)/hold_census.rpt w]
set census_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $census_margin]
if { [llength $census_ends] == 0 } {
  puts $census_file "No end misses the hold margin of $census_margin ps at the fast corner."
}

set census_count [dict create]
set census_worst [dict create]
foreach end $census_ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set slack [get_property $end slack]
  set end_port [get_property $end_pin is_port]
  set end_name [expr { $end_port ? "" : "/[regsub {\[[0-9]+\]$} [get_property $end_pin lib_pin_name] {}]" }]
  set class "[census_group $start_pin] -> [census_group $end_pin]$end_name"
  dict incr census_count $class
  if { ![dict exists $census_worst $class] || $slack < [lindex [dict get $census_worst $class] 0] } {
    dict set census_worst $class [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
  }
}

# TABLE, LARGEST CLASS FIRST
puts $census_file [format "%d ends under %s ps of hold slack at the fast corner, in %d classes" \
  [llength $census_ends] $census_margin [dict size $census_count]]
puts $census_file [format "%7s  %9s  %s" ends worst class]
set census_order [lsort -integer -decreasing -stride 2 -index 1 $census_count]
foreach { class count } $census_order {
  puts $census_file [format "%7d  %9.1f  %s" $count [lindex [dict get $census_worst $class] 0] $class]
}
close $census_file

# WORST PATH OF THE TEN LARGEST CLASSES
set shown 0
foreach { class count } $census_order {
  if { [incr shown] > 10 } {
    break
  }
  lassign [dict get $census_worst $class] slack start_name end_name
  set start_object [get_pins -quiet $start_name]
  if { [llength $start_object] == 0 } {
    set start_object [get_ports $start_name]
  }
  set end_object [get_pins -quiet $end_name]
  if { [llength $end_object] == 0 } {
    set end_object [get_ports $end_name]
  }
  set census_file [open $::env(REPORTS_DIR)/hold_census.rpt a]
  puts $census_file "\nClass $class ($count ends)"
  close $census_file
  report_checks -path_delay min -scenes fast -from $start_object -to $end_object \
    -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/hold_census.rpt
}
puts "Hold census: [llength $census_ends] ends under $census_margin ps before repair, see hold_census.rpt"
