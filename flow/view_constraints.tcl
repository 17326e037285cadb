source flow/util.tcl
source flow/corners.tcl

# constraints of one mode as they stand on the built tree, for the integration
set mode $::env(MODE)
read_db $build/6_final.odb

# The shift mode would pick its reference pins among the ungated registers
# alone with the kit's clock gate views (flow/gate_views.tcl).
source flow/gate_views.tcl
set problem [read_ungated_cell_views $platform SS $build/liberty]
if {$problem ne ""} {
  utl::error FLW 9 $problem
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
