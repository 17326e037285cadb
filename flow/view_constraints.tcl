source flow/util.tcl
source flow/corners.tcl

# constraints of one mode as they stand on the built tree, for the integration
set mode $::env(MODE)
read_db $build/6_final.odb

# The kit's clock gate views put a when condition on the GCLK fall arc, and
# OpenSTA then passes no rising edge through a gate whose ENA or SE is held
# at 1. The shift mode would pick its reference pins among the ungated
# registers alone, so the views are read without that condition, as sign-off
# reads them.
set gate_views $build/liberty
file mkdir $gate_views
foreach flavor {RVT LVT SLVT} {
  foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file $flavor SS]
  }
  set name asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  set stream [open $platform/lib/NLDM/$name]
  set text [read $stream]
  close $stream
  set gates [regexp -all {\n\s*cell \(ICG} $text]
  set conditions [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$gates == 0 || $conditions != $gates} {
    utl::error FLW 9 "$name has $gates clock gates and $conditions conditional GCLK arcs"
  }
  set stream [open $gate_views/$name w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $gate_views/$name
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach block $block_masters {
  read_liberty $::env(BLOCK_BUILD)/$block/views/${block}_ss.lib
}
apply_design_settings

# Sign-off reads the parasitics before the SDC, so the mean arrival behind
# each reference pin is taken on the extracted wires here too.
read_spef $build/6_final.spef
read_tree_constraints $mode

file mkdir $build/views
write_sdc -no_timestamp $build/views/$level.$mode.sdc
