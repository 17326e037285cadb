source flow/util.tcl
source flow/corners.tcl

# What the routed wires still miss, on extracted parasitics. Extraction
# drops the router's patches from the database in memory, so this session
# writes no database: it copies the routed one, or has the swap session
# repair hold on it.
open_corner_stage $build/5_2_route.odb
read_tree_constraints func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/5_2_route.spef
}
set setup [corner_slack SS max]
set hold [corner_slack FF min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set misses [format "setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance misses" \
  $setup $hold $slews $capacitances]
puts "routed: $misses"

set stream [open $reports/5_3_eco.txt w]
puts $stream "routed         $misses"
close $stream

# Hold below the aim at FF, TT or SS is mended first by delay cells at the
# load pins and a route of the nets that they changed
# (flow/hold_insert.tcl), extracted again, and then hold at FF by cell swaps
# (flow/hold_swap.tcl), each in a session of its own. Both judge hold against the port references that sign-off takes
# at FF (flow/references.tcl): with every corner loaded, a session read the
# coder's port paths 5 ps better than sign-off. A partition keeps 6 ps, since
# flat timing read hold inside a block 4 to 6 ps worse than the block's own
# run; the top aims at 5 ps.
set hold_target [expr {[llength $block_masters] ? 5.0 : 6.0}]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
proc session {script args} {
  global openroad
  exec env {*}$args $openroad -no_init -exit flow/$script.tcl >@ stdout 2>@ stderr
}
set routed 5_2_route
file delete -force $build/5_3_insert.odb
session references ROUTED=$routed
# A route that stops on a pin without an access point is started again in a
# new session, with that pin's net routed again as well; four attempts at most.
set access_pins {}
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {session hold_insert ROUTED=$routed REFERENCES=$build/$routed.references \
    HOLD_TARGET=$hold_target ACCESS_PINS=$access_pins} message]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![file exists $build/5_3_insert.access]} {
    error "hold cells, attempt $attempt: $message"
  }
  set stream [open $build/5_3_insert.access]
  set pins [read $stream]
  close $stream
  file delete $build/5_3_insert.access
  puts "hold cells, attempt $attempt: pins without an access point: $pins"
  lappend access_pins {*}$pins
}
if {[file exists $build/5_3_insert.odb]} {
  set routed 5_3_insert
  session extract ROUTED=$routed
  session references ROUTED=$routed
}
file copy -force $build/$routed.spef $build/5_3_eco.spef
file copy -force $build/$routed.references $build/5_3_eco.references
session hold_swap ROUTED=$routed REFERENCES=$build/$routed.references HOLD_TARGET=$hold_target
