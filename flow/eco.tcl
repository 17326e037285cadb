source flow/util.tcl
source flow/corners.tcl

# What the routed wires still miss, on extracted parasitics. The database
# goes on unchanged; extraction drops the router's patches from the
# database in memory, so it is copied rather than written.
open_corner_stage $build/5_2_route.odb
read_tree_constraints func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_2_route.spef
}
set setup [corner_slack SS max]
set hold [corner_slack FF min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set misses [format "setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance misses" \
  $setup $hold $slews $capacitances]
puts "routed: $misses"

file copy -force $build/5_2_route.odb $build/5_3_eco.odb
set stream [open $reports/5_3_eco.txt w]
puts $stream "routed         $misses"
close $stream
