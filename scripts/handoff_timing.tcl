proc give_up {words} {
  puts "HANDOFF TIMING FAIL $words"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  return $path
}

# INPUTS
# HANDOFF_DIR holds one revision's hand-off views. One mode (MODE) at one corner (CORNER) a session. SIGNOFF_REPORT
# is the top's sign-off report of the same revision, whose slack is printed beside this session's.
set handoff [env_or HANDOFF_DIR ""]
if {$handoff eq "" || ![file isdirectory $handoff]} {
  give_up "HANDOFF_DIR is not a folder ([expr {$handoff eq "" ? "not given" : $handoff}])"
}
set mode [env_or MODE func]
set corner [env_or CORNER slow]
if {$mode ni {func shift} || $corner ni {slow fast typical}} {
  give_up "MODE $mode or CORNER $corner is not known"
}
set process [dict get {slow SS fast FF typical TT} $corner]
set kit [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set work_dir [env_or WORK_DIR .]
set signoff_report [env_or SIGNOFF_REPORT ""]

# KIT LIBERTY
# The kit's clock-gating cells carry a falling-edge arc whose condition disables the default arc while ENA or SE
# is high, so a gate that scan shift holds open would pass no clock. The sequential libraries are read from
# copies without that condition.
file mkdir $work_dir
if {[catch {
  foreach flavour {LVT RVT SLVT} {
    foreach group [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                     OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
      read_liberty [readable $kit/asap7sc7p5t_$group]
    }
    set sequential asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    set source [open [readable $kit/$sequential]]
    set text [read $source]
    close $source
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
    set copy [open $work_dir/$sequential.[pid] w]
    puts -nonewline $copy $mended
    close $copy
    file rename -force $work_dir/$sequential.[pid] $work_dir/$sequential
    read_liberty $work_dir/$sequential
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty [readable $kit/$macro.lib]
  }
} message]} {
  give_up "cannot read the kit's Liberty: $message"
}

# HAND-OFF VIEWS
set stage_lib [readable $handoff/mau_stage_$corner.lib]
set netlist [readable $handoff/mau_top.v]
set spef [readable $handoff/mau_top_$corner.spef]
set sdc [readable $handoff/mau_top.$mode.$corner.sdc]
if {[catch {
  read_liberty $stage_lib
  read_verilog $netlist
  link_design mau_top
  read_spef $spef
  read_sdc $sdc
} message]} {
  give_up "cannot read the hand-off views: $message"
}
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ANNOTATION
# An unconnected output (an adder's spare carry) has no parasitics and needs none. Every other driver must have
# them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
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

# SLACK
# Beside each figure, sign-off's for the same mode and corner, from its report.
set signoff_text ""
if {$signoff_report ne ""} {
  set stream [open [readable $signoff_report]]
  set signoff_text [read $stream]
  close $stream
}
set failed 0
set stem $work_dir/$mode.$corner
foreach {side check} {max setup min hold} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 > $stem.$check.rpt
  if {![llength $ends]} {
    puts "HANDOFF TIMING $mode $corner $check: no timed endpoint"
    set failed 1
    continue
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  # The hand-off holds sign-off's own netlist, parasitics and resolved constraints, so a difference of more than
  # 0.5 ps from its figure means a view of another layout or corner.
  set beside "no sign-off figure"
  if {[regexp "\"${check}_slack_${mode}_${process}_ns\": (\[-0-9.e\]+)" $signoff_text -> seconds]} {
    set difference [expr {$worst - $seconds * 1000}]
    set beside [format "sign-off %.3f ps, difference %+.3f ps" [expr {$seconds * 1000}] $difference]
    if {abs($difference) > 0.5} {
      set failed 1
    }
  } elseif {$signoff_report ne ""} {
    set failed 1
  }
  puts [format "HANDOFF TIMING %-5s %-4s %-5s WNS %9.3f ps on %5d endpoints, %s" $mode $corner $check $worst \
    [llength $ends] $beside]
  if {$worst < 0} {
    set failed 1
  }
}
if {$unannotated > 0} {
  puts "HANDOFF TIMING $mode $corner: $unannotated nets without parasitics"
  set failed 1
}
puts "HANDOFF TIMING [expr {$failed ? "FAIL" : "PASS"}] $mode $corner"
exit $failed
