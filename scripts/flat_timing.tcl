proc give_up {words} {
  puts "FLAT TIMING FAIL $words"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc readable {name} {
  set path [env_or $name ""]
  if {$path eq "" || ![file readable $path]} {
    give_up "cannot read $name ([expr {$path eq "" ? "not given" : $path}])"
  }
  return $path
}

# INPUTS
# One mode at one corner a session, as sign-off times them. TOP_NETLIST and STAGE_NETLIST are the two levels'
# netlists, MODE_SDC the mode's constraints and CORNER slow or fast. TOP_SPEF and STAGE_SPEF are optional: with
# them the clocks are propagated, without them the netlists are timed with ideal clocks and no wires.
set top_netlist [readable TOP_NETLIST]
set stage_netlist [readable STAGE_NETLIST]
set mode_sdc [readable MODE_SDC]
set corner [env_or CORNER slow]
if {$corner ni {slow fast typical}} {
  give_up "CORNER is $corner, not slow, fast or typical"
}
set mode [env_or MODE [file rootname [file tail $mode_sdc]]]
set stage_instances [env_or STAGE_INSTANCES {u_stage0 u_stage1 u_stage2 u_stage3}]
set with_parasitics [expr {[env_or TOP_SPEF ""] ne "" || [env_or STAGE_SPEF ""] ne ""}]
if {$with_parasitics} {
  set top_spef [readable TOP_SPEF]
  set stage_spef [readable STAGE_SPEF]
}

# DESIGN
# The stage's netlist gives the module behind the top's four stage instances, so the hierarchy is timed flat.
set report_dir [env_or REPORT_DIR .]
source [file join [file dirname [info script]] timing_setup.tcl]
if {[catch {
  read_kit_views $corner $report_dir/liberty_$corner
  read_verilog $stage_netlist
  read_verilog $top_netlist
  link_design -hier mau_top
} message]} {
  give_up "cannot link the netlists: $message"
}
set cells_in [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr cells_in [lindex [split [$inst getName] /] 0]
}
foreach instance $stage_instances {
  if {![dict exists $cells_in $instance]} {
    give_up "the top has no stage instance $instance"
  }
}
puts "cells: [llength [[ord::get_db_block] getInsts]], of them in stages: [lmap instance $stage_instances { dict get $cells_in $instance }]"

# PARASITICS
# The top's own SPEF first, then the stage's once for each instance under its path. The SPEF goes in before
# the constraints, whose port budgets read the clock arrivals.
if {$with_parasitics} {
  if {[catch {
    read_spef $top_spef
    foreach instance $stage_instances {
      read_spef -path $instance $stage_spef
    }
  } message]} {
    give_up "cannot read the parasitics: $message"
  }
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The top's mode file times the whole hierarchy. The stage's macros have a typical view only, and the stage's
# own constraints give them twice the derate, which the top's file does not know of, so it is set here again.
if {[catch {read_sdc $mode_sdc} message]} {
  give_up "cannot read $mode_sdc: $message"
}
set stage_macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
if {[llength $stage_macros] > 0} {
  set_timing_derate -early 0.90 -cell_delay $stage_macros
  set_timing_derate -late 1.10 -cell_delay $stage_macros
}
if {$with_parasitics} {
  set_propagated_clock [all_clocks]
}

# ANNOTATION
# Unconnected outputs (an adder's spare carry, say) have no parasitics and need none. Every other driver
# must have them.
set unannotated 0
if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [split $annotation "\n"] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {[llength $pin] != 1} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
}

# WORST PATHS
# Each check's worst path is reported again alone in the full clock expansion, and its clock arrivals are read
# from that report. The launch clock is on the line before the start (the register's clock pin, or the clock
# network delay that an input's budget counts from), and the capture clock on the last line before the
# uncertainty, pessimism, library margin or output budget. Both count from their own edge, so a setup path's
# capture clock leaves out the period.
proc report_value {line} {
  if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(.*)$} $line -> delay time words]} {
    return {}
  }
  return [list $time [string trim $words]]
}

proc worst_path_line {end side mode corner check} {
  set start [get_full_name [$end startpoint]]
  set finish [get_full_name [$end endpoint]]
  sta::redirect_string_begin
  report_checks -path_delay $side -through [$end startpoint] -to [$end endpoint] \
    -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]

  set rows {}
  set section 0
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      break
    }
    if {[regexp {data arrival time} $line]} {
      set section 1
      continue
    }
    set row [report_value $line]
    if {$row ne {}} {
      lappend rows [list $section {*}$row]
    }
  }
  if {$slack eq "" || abs($slack - [sta::time_sta_ui [$end slack]]) > 0.05} {
    error "its report from $start to $finish does not give its slack"
  }

  set edges {}
  set launch ""
  set capture ""
  set previous ""
  set path_delay 0
  foreach row $rows {
    lassign $row section time words
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $words]} {
      dict set edges $section $time
    } elseif {[regexp {^(max|min)_delay$} $words]} {
      set path_delay 1
    } elseif {$section == 0 && $words eq "input external delay"} {
      continue
    } elseif {$section == 0 && [string first "$start " $words] == 0 && $launch eq ""} {
      set launch $previous
    } elseif {$section == 1 && $capture eq ""
              && [regexp {^(clock uncertainty|clock reconvergence pessimism|library \S+ time|output external delay|data required time)} $words]} {
      set capture $previous
    }
    set previous $time
  }
  set head [format "FLAT PATH %s %s %s slack %+.1f ps from %s to %s" $mode $corner $check $slack $start $finish]

  # A crossing's delay bound leaves the clocks out.
  if {$path_delay && [dict size $edges] == 0} {
    return "$head, a path delay without clock latency"
  }
  if {$launch eq "" || $capture eq "" || ![dict exists $edges 0] || ![dict exists $edges 1]} {
    error "its report from $start to $finish gives no launch or capture clock"
  }
  return [format "%s, launch clock %.1f ps, capture clock %.1f ps, pessimism removed %.1f ps" $head \
    [expr {$launch - [dict get $edges 0]}] [expr {$capture - [dict get $edges 1]}] \
    [expr {abs([sta::time_sta_ui [$end check_crpr]])}]]
}

# SLACK
set stem $report_dir/$mode.$corner
set failed 0
set lines {}
set path_lines {}
foreach {side check} {max setup min hold} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  set failing 0
  set worst_end ""
  foreach end $ends {
    set slack [$end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$worst_end eq "" || $slack < [$worst_end slack]} {
      set worst_end $end
    }
  }
  set worst_ps [expr {[llength $ends] ? [sta::time_sta_ui [sta::worst_slack_cmd $side]] : 0.0}]
  set total_ps [sta::time_sta_ui $total]
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $stem.$check.rpt
  lappend lines [format "FLAT %-6s %-5s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing of %d endpoints" \
    $mode $corner $check $worst_ps $total_ps $failing [llength $ends]]
  if {[llength $ends] == 0} {
    lappend lines "FLAT $mode $corner $check: no timed endpoint"
    set failed 1
  } elseif {[catch {lappend path_lines [worst_path_line $worst_end $side $mode $corner $check]} message]} {
    lappend path_lines "FLAT $mode $corner $check: worst path not measured, $message"
    set failed 1
  }
  if {$failing > 0} {
    set failed 1
  }
}
lappend lines {*}$path_lines
foreach line $lines {
  puts $line
}
if {$unannotated > 0} {
  puts "FLAT $mode $corner: $unannotated nets without parasitics"
  set failed 1
}
if {!$with_parasitics} {
  puts "FLAT $mode $corner: no parasitics given, so clocks are ideal and wires count nothing"
}
puts "FLAT TIMING [expr {$failed ? "FAIL" : "PASS"}] $mode $corner"
exit $failed
