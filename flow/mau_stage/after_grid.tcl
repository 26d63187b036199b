source [file join [file dirname [info script]] .. macro_halos.tcl]

# SRAM PIN VIAS
# pdngen sizes a via's M4 to the whole height of the SRAM pin it lands on, 0.096 um, which is an
# even multiple of M4's minimum width and breaks M4.W.3 wherever the pin itself is not drawn, as
# in the top's GDS, where the kit's SRAM cells are empty. These vias are drawn again with an M4
# of 0.072 um inside the pin, and the supply wires are copied over with them.
set block [ord::get_db_block]
set pin_via [$block findVia VIA45_1_2_58_58]
if { $pin_via != "NULL" } {
  set short_via [odb::dbVia_create $block VIA45_SRAM_PIN]
  foreach box [$pin_via getBoxes] {
    set layer [$box getTechLayer]
    if { [$layer getName] == "M4" } {
      odb::dbBox_create $short_via $layer [$box xMin] -36 [$box xMax] 36
    } else {
      odb::dbBox_create $short_via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set replaced 0
  foreach name { VDD VSS } {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      set copy [odb::dbSWire_create $net ROUTED]
      foreach sbox [$swire getWires] {
        set type [$sbox getWireShapeType]
        if { ![$sbox isVia] } {
          odb::dbSBox_create $copy [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
            $type [$sbox getDirection]
          continue
        }
        lassign [$sbox getViaXY] x y
        set via [$sbox getBlockVia]
        if { $via == "NULL" } {
          odb::dbSBox_create $copy [$sbox getTechVia] $x $y $type
          continue
        }
        if { $via == $pin_via } {
          set via $short_via
          incr replaced
        }
        odb::dbSBox_create $copy $via $x $y $type
      }
      odb::dbSWire_destroy $swire
    }
  }
  puts "SRAM pin vias: $replaced drawn with an M4 of 0.072 um"
}
