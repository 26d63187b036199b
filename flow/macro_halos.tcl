# SRAM PIN HALOS
# Every macro without a halo of its own gets one as wide as MACRO_PLACE_HALO on its west and east
# sides, one of which holds its pins. Global placement keeps logic out of it, and legalization
# can still put the hold and pin buffers of repair there. It is set after the taps and the grid,
# which would otherwise cut the rows under it and refuse it.

set block [ord::get_db_block]
set width [expr { round([lindex $::env(MACRO_PLACE_HALO) 0] * [$block getDefUnits]) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getHalo] == "NULL" } {
    odb::dbBox_create $inst $width 0 $width 0
  }
}
