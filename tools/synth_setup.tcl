# LIBRARIES
# Slow corner, LVT first since the first library read sets the units and the preferred flavour. The macros' own
# Liberty comes last, from the level's script.
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $kit_lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $kit_lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $kit_lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $kit_lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $kit_lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}

# BARRED CELLS
# The platform's own bars, plus scan flops, which layout swaps in, and DFFHQx4, which has no scan twin.
# Latches are barred too, since the only latches of the design sit inside the clock-gating cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# SETTINGS
# Registers keep their names and are neither joined nor dropped when constant, so that the netlist pairs
# register for register with the RTL in every equivalence check.
set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The CRC loops of the hashes are written bit by bit, and would stay chains of XOR gates without a rebuild.
set_design_rules -rebuild {parities chains}
