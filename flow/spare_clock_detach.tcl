# SPARE FLOPS OFF THE TREE
# As sinks of the tree builder, the top's spare flops raised its insertion delay by about 20 ps
# and widened its spread in the trial layouts, since most clusters stand where no other flop
# does. Their clock pins come off the clock net before the tree is built and go on the nearest
# leaf of their clock behind it (spare_clock_attach.tcl). The stage keeps its spare flops in the
# tree, since all its leaves that clock registers are behind clock gates.
set ::spare_flop_clocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match spare_*_SDFH* [$inst getName]] } {
    continue
  }
  set pin [$inst findITerm CLK]
  dict set ::spare_flop_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "Spare flops: [dict size $::spare_flop_clocks] clock pins taken off before the tree"
