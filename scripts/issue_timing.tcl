proc give_up {words} {
  puts "ISSUE TIMING FAIL $words"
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

# Pins of the cells whose names match a regular expression: the clock pins (CLK) of the start registers, or the
# data pins of the end registers and the enables of clock gates (data). Database names escape the brackets
# of bus bits, which the expressions leave plain.
proc pins_of {pattern role} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp $pattern [string map {\\ {}} $name]]} {
      continue
    }
    if {$role eq "CLK"} {
      set pin CLK
    } else {
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "ENA" : "D"}]
    }
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend pins [get_pins $name/$pin]
    }
  }
  return $pins
}

# INPUTS
# The top alone, with the stage as its timing view: TOP_DEF (placement parasitics are estimated) or TOP_NETLIST
# with TOP_SPEF, STAGE_LEF and STAGE_LIB for the corner, and MODE_SDC, the functional constraints.
set corner [env_or CORNER slow]
set mode_sdc [readable MODE_SDC]
set stage_lef [readable STAGE_LEF]
set stage_lib [readable STAGE_LIB]
set report_dir [env_or REPORT_DIR .]
if {[env_or TOP_DEF ""] eq "" && [env_or TOP_SPEF ""] eq ""} {
  give_up "a netlist needs its parasitics (TOP_SPEF), or give the placed DEF (TOP_DEF)"
}
source [file join [file dirname [info script]] timing_setup.tcl]
if {[catch {
  read_kit_views $corner $report_dir/liberty_$corner
  read_lef $stage_lef
  read_liberty $stage_lib
  if {[env_or TOP_DEF ""] ne ""} {
    read_def [readable TOP_DEF]
  } else {
    read_verilog [readable TOP_NETLIST]
    link_design mau_top
  }
} message]} {
  give_up "cannot read the top: $message"
}
if {[env_or TOP_SPEF ""] ne ""} {
  if {[catch {read_spef [readable TOP_SPEF]} message]} {
    give_up "cannot read the parasitics: $message"
  }
  set ::clock_tree_built 1
}
if {[catch {read_sdc $mode_sdc} message]} {
  give_up "cannot read $mode_sdc: $message"
}
if {[env_or TOP_SPEF ""] eq ""} {
  source [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# DECISION REGISTERS
# Start: the pair's registered flow indices, the match vectors of both lanes against every line position, and
# the line's real and ghost entries. End: the issue registers that take the decision in the same edge (the
# vector data, the line's issue slot, the token flag and the done bits) and the enables of their clock gates.
set groups [dict create \
  "flow indices" [pins_of {^u_issue\.u_front_end\.u_hash[01]\.flow_index\[\d+\]} CLK] \
  "match vectors" [pins_of {^u_issue\.u_scoreboard\.match\[\d+\]} CLK] \
  "line entries" [pins_of {^u_issue\.u_scoreboard\.line_(real|ghost)\[\d+\]} CLK]]
set starts [concat {*}[dict values $groups]]
set ends [concat \
  [pins_of {^u_issue\.issue_data[01]_n\[\d+\]} data] \
  [pins_of {^u_issue\.u_scoreboard\.line_(real|ghost)\[[01]\]} data] \
  [pins_of {^u_issue\.u_scoreboard\.line_index\[([0-9]|1[0-9]|2[0-3])\]} data] \
  [pins_of {^u_issue\.token_issued} data] \
  [pins_of {^u_issue\.done\[\d+\]} data] \
  [pins_of {^u_issue\.u_issue_gate[01]\.} data]]
puts "decision: [llength $starts] start registers, [llength $ends] end pins"
if {[llength $starts] < 100 || [llength $ends] < 500} {
  give_up "the netlist's register names do not match the issue unit's"
}

# PATHS
# The worst path to each end pin. Each must be a setup check of core_clk, captured by the edge one period
# after launch, with no path exception (a multicycle path moves the capture edge, a false path leaves it
# unconstrained, a bound makes it a path delay), and meet it.
set period [sta::time_sta_ui [[lindex [get_clocks core_clk] 0] period]]
set misses 0
set worst ""
dict for {group group_starts} $groups {
  set paths [sta::find_timing_paths -from $group_starts -to $ends -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unconstrained]
  set group_worst ""
  foreach path $paths {
    set end_pin [get_full_name [$path pin]]
    if {[$path is_unconstrained]} {
      incr misses
      puts "MISS $end_pin: unconstrained (a false path or no clock)"
      continue
    }
    if {[$path is_path_delay]} {
      incr misses
      puts "MISS $end_pin: bounded by set_max_delay, not by the clock"
      continue
    }
    set launch [get_full_name [get_property $path startpoint_clock]]
    set capture [get_full_name [$path target_clk]]
    set capture_edge [sta::time_sta_ui [$path target_clk_time]]
    set slack [sta::time_sta_ui [$path slack]]
    if {$launch ne "core_clk" || $capture ne "core_clk"} {
      incr misses
      puts "MISS $end_pin: launched by $launch and captured by $capture"
      continue
    }
    if {abs($capture_edge - $period) > 0.01} {
      incr misses
      puts [format "MISS %s: captured at %.1f ps, not one period (%.1f ps) after launch" $end_pin $capture_edge $period]
    }
    if {[$path check_role] ni {setup {clock gating setup}}} {
      incr misses
      puts "MISS $end_pin: checked as [$path check_role]"
    }
    if {$slack < 0} {
      incr misses
      puts [format "MISS %s: slack %.1f ps" $end_pin $slack]
    }
    if {$group_worst eq "" || $slack < [lindex $group_worst 0]} {
      set group_worst [list $slack [get_full_name [get_property $path startpoint]] $end_pin]
    }
  }
  if {$group_worst eq ""} {
    incr misses
    puts "MISS no path from the $group ([llength $group_starts] registers) to the issue registers"
    continue
  }
  lassign $group_worst slack start_pin end_pin
  puts [format "%-14s %4d registers to %4d end pins, worst slack %6.1f ps, %s to %s" $group [llength $group_starts] \
    [llength $paths] $slack $start_pin $end_pin]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

report_checks -from $starts -to $ends -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/issue_decision.rpt

if {$misses > 0} {
  puts "ISSUE TIMING FAIL $misses misses"
  exit 1
}
puts "ISSUE TIMING PASS every decision path single-cycle, no exception, worst slack [format %.1f $worst] ps"
exit 0
