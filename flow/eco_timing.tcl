source flow/util.tcl
source flow/corners.tcl
source flow/eco_count.tcl

# The routed ECO on the parasitics that the layout session extracted
open_corner_stage $build/5_3_eco_route.odb
read_tree_constraints func
foreach corner $flow_corners {
  read_spef -corner $corner $build/5_3_eco_route.spef
}
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Setup is repaired by threshold swaps alone, which the resizer chooses
# here, with a margin of 12 ps: the patch sits on the adaptation loop, which
# keeps at least +6.3 ps at sign-off, and a margin of 5 ps left +5.6 ps on
# the base with the hold cells. It reports each swap to the global router, which crashes unless its
# incremental mode is on, and that mode then strips the detailed wires of
# every net on a swapped cell. This session therefore saves no database: it
# writes the swaps, and flow/eco_swap.tcl makes them on the routed database.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 12 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp

set stream [open $build/eco_swaps.tcl w]
puts $stream "set eco_swaps {"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 101 "the setup repair added $name"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $stream "  {[list $name [dict get $masters $name] [[$inst getMaster] getName]]}"
  }
}
puts $stream "}"
close $stream
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 103 "the setup repair removed cells"
}
