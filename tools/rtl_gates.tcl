# ARGUMENTS
# Top, output file (its name must end in .gates.v), the macros' Liberty files and black boxes as one word each
# ("-" for none), then the RTL files.
lassign $argv top output macro_libs boxes
set rtl_files [lrange $argv 4 end]

# LIBRARIES
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $kit_lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit_lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $kit_lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
if {$macro_libs ne "-"} {
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# SETTINGS
# Every register keeps its name and the polarity that the RTL gives it, so that the gates pair register for
# register with a reference written from other RTL.
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
foreach file $rtl_files {
  read_rtl -library_file $file
}
if {$boxes eq "-"} {
  read_rtl -top $top syn/mau_clock_gate.v
} else {
  read_rtl -top $top -blackbox $boxes syn/mau_clock_gate.v
}

# GATES
# The design stops after bit blasting, before any optimisation of the gates.
synthesize -dump blast=$output -stop_after blast
