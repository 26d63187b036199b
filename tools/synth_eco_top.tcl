# The frozen top's own script on the ECO's RTL copy. The setup asks for eight threads, and a shared machine
# may allow fewer: SYNTH_THREADS caps the count, which leaves the netlist byte for byte the same.
set thread_limit [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
rename set_thread_count set_thread_count_as_written
proc set_thread_count {count} {
  set_thread_count_as_written [expr {min($count, $::thread_limit)}]
}

source tools/synth_top.tcl
