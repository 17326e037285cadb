# usage: LEVEL=.. BUILD_DIR=build/LEVEL BLOCK_BUILD=build openroad -no_init -exit scripts/level_power.tcl
# A level's own power at SS and TT on its final database and parasitics:
# leakage, and total at the tool's default activity (inputs toggling at 0.1
# of the clock), so that releases compare on the same vectorless footing.
# A partition at the top counts as its view, which carries no power.
source flow/util.tcl
source flow/corners.tcl

open_corner_stage $build/6_final.odb
read_tree_constraints func
foreach corner $flow_corners {
  read_spef -corner $corner $build/6_final.spef
}
foreach corner {SS TT} {
  set values [sta::design_power [sta::find_scene $corner]]
  lassign $values internal switching leakage total
  if {![string is double -strict $total] || $total <= 0.0} {
    utl::error FLW 92 "no power figures at $corner for $level"
  }
  puts [format "power %s %s total %.3f mW, leakage %.4f mW" $level $corner [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
}
