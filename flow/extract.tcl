# extraction of a routed database after the hold cells, timed with every corner loaded
source flow/util.tcl
source flow/corners.tcl

set routed $::env(ROUTED)
open_corner_stage $build/$routed.odb
read_tree_constraints func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$routed.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/$routed.spef
}
set stream [open $reports/5_3_eco.txt a]
puts $stream [format "after cells    setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance misses" \
  [corner_slack SS max] [corner_slack FF min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $stream
