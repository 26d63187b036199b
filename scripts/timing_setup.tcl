# KIT VIEWS FOR ONE CORNER
# LEF of the technology, the cells of three thresholds and the macros, and the Liberty of the corner. The kit's
# clock-gating cells carry a falling-edge arc whose condition disables the default arc while ENA or SE is held
# high, so a gate that scan shift holds open would pass no rising edge. The sequential libraries are therefore
# read from copies in work_dir without that condition, as sign-off reads them.
proc read_kit_views {corner work_dir} {
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  set process [dict get {slow SS fast FF typical TT} $corner]
  set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

  foreach id {127 128 130 131 132 133 134 227 394} {
    suppress_message ODB $id
  }
  suppress_message STA 1212

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  file mkdir $work_dir
  foreach flavour {LVT RVT SLVT} {
    foreach group [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                     OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
    set sequential asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    set source [open $platform/lib/NLDM/$sequential]
    set text [read $source]
    close $source
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
    # Sessions of other modes may write the same copy at the same time, so each writes its own and renames it.
    set copy [open $work_dir/$sequential.[pid] w]
    puts -nonewline $copy $mended
    close $copy
    file rename -force $work_dir/$sequential.[pid] $work_dir/$sequential
    read_liberty $work_dir/$sequential
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
