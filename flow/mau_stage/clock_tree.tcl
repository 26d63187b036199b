# CLOCK WIRES
# The tree is routed on M4 to M6, mostly M5, whose resistance is far below the platform's
# estimate for clock wires, so the builder sizes its buffers for M5.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The gates take the tree's SLVT cells, so that every level of the tree is as short as the kit allows.
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> size] } {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  }
}
