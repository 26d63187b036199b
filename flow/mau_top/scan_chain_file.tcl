# WHOLE SCAN CHAINS
# Joins the top's chain table with the stage's: each core chain runs through the top's flops,
# then through the stage chain that it enters. Writes the whole order as a table and, for the
# flush test, each chain's ports, length and polarity as JSON.
#
#   tclsh scan_chain_file.tcl TOP_TABLE STAGE_TABLE OUT_TABLE OUT_JSON

if { [llength $argv] != 4 } {
  puts stderr "usage: scan_chain_file.tcl TOP_TABLE STAGE_TABLE OUT_TABLE OUT_JSON"
  exit 2
}
lassign $argv top_table stage_table out_table out_json

# Rows of a chain table by chain, in order, each {pin inverted}.
proc read_table { path } {
  if { [catch { open $path } handle] } {
    puts stderr "cannot read $path"
    exit 2
  }
  set rows [dict create]
  gets $handle header
  if { $header != "chain\tposition\tpin\tinverted" } {
    puts stderr "$path: unexpected header '$header'"
    exit 2
  }
  while { [gets $handle line] >= 0 } {
    if { $line == "" } {
      continue
    }
    lassign [split $line "\t"] chain position pin inverted
    dict lappend rows $chain [list $position $pin $inverted]
  }
  close $handle
  dict for { chain entries } $rows {
    dict set rows $chain [lmap entry [lsort -integer -index 0 $entries] { lrange $entry 1 2 }]
  }
  return $rows
}

proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set top [read_table $top_table]
set stage [read_table $stage_table]

set table [list [join {chain position pin inverted} "\t"]]
set entries {}
foreach chain [lsort -dictionary [dict keys $top]] {
  set rows [lmap row [dict get $top $chain] { lindex $row 0 }]
  set scan_in [lindex $rows 0]

  # A stage's scan input is followed by the stage's own chain up to its scan output, which the
  # netlist ties to the top's scan output when the top's table ends there.
  set pins {}
  set skip ""
  foreach pin $rows {
    if { $pin == $skip } {
      continue
    }
    lappend pins $pin
    if { [regexp {^(u_stage[0-9]+)/scan_in\[([0-9]+)\]$} $pin -> instance stage_chain] } {
      if { ![dict exists $stage $stage_chain] } {
        puts stderr "$stage_table has no chain $stage_chain"
        exit 2
      }
      foreach row [lrange [dict get $stage $stage_chain] 1 end-1] {
        lappend pins $instance/[lindex $row 0]
      }
      lappend pins "$instance/scan_out\[$stage_chain\]"
      set skip "$instance/scan_out\[$stage_chain\]"
    }
  }
  if { [regexp {^u_stage[0-9]+/scan_out} [lindex $pins end]] } {
    lappend pins [string map {scan_in scan_out} $scan_in]
  }
  set scan_out [lindex $pins end]
  if { ![regexp {^scan_(ring_)?out} $scan_out] } {
    puts stderr "chain $chain ends at $scan_out, no scan output"
    exit 2
  }
  set length [llength [lsearch -all -glob $pins */SI]]

  # Each flop inverts, since only QN drives the next scan input. The top's own rows must give
  # the polarity that the whole chain gives them.
  set recorded [dict create]
  foreach row [dict get $top $chain] {
    dict set recorded [lindex $row 0] [lindex $row 1]
  }
  set inversions 0
  set position 0
  set names {}
  foreach pin $pins {
    if { [dict exists $recorded $pin] && [dict get $recorded $pin] != $inversions % 2 } {
      puts stderr "chain $chain: $pin is inverted [dict get $recorded $pin] in $top_table, [expr { $inversions % 2 }] here"
      exit 1
    }
    lappend table [join [list $chain $position $pin [expr { $inversions % 2 }]] "\t"]
    if { [string match */SI $pin] } {
      incr inversions
      lappend names [string range $pin 0 end-3]
    }
    incr position
  }
  lappend entries [format "  {\"scan_in\": %s, \"scan_out\": %s, \"length\": %d, \"inverted\": %s,\n   \"flops\": \[%s\]}" \
    [json_string $scan_in] [json_string $scan_out] $length [expr { $length % 2 ? "true" : "false" }] \
    [join [lmap name $names { json_string $name }] ", "]]
}

set handle [open $out_table w]
puts $handle [join $table "\n"]
close $handle
set handle [open $out_json w]
puts $handle "{\"chains\": \[\n[join $entries ",\n"]\n\]}"
close $handle
puts "scan chains: [llength $entries] written to $out_json"
