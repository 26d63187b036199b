# SCAN FLOP SWAP
# Every DFFHQNx<n> becomes the SDFHx<n> of the same threshold voltage. Both have only QN, so no
# inversion moves. SE joins the scan enable port. Until the chains are stitched by location
# after global placement, SI takes the flop's own D net, so that the flop loads D whatever the
# scan enable does and the netlist keeps its function in every mode.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])(_.*)$} $master_name -> drive suffix] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}${suffix}]
  if { $scan_master == "NULL" } {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set connections [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set parent [$inst getModule]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $parent != "NULL" && $parent != [$block getTopModule] } {
    $parent addInst $scan_inst
  }
  dict for { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $connections D]
  incr swapped
}

set remaining {}
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    lappend remaining [$inst getName]
  }
}
puts "Scan swap: $swapped flops now scan flops"
if { [llength $remaining] > 0 } {
  error "flops without a scan twin: [lrange $remaining 0 9]"
}
