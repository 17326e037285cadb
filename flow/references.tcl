# The port references that sign-off takes at FF, where it times that corner
# alone: a session with the fast views only, on the routed parasitics.
source flow/util.tcl
source flow/corners.tcl

set routed $::env(ROUTED)
read_db $build/$routed.odb
read_timing_views FF
apply_design_settings
set_wire_rc -clock -layer M5
read_spef $build/$routed.spef
read_tree_constraints func

set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  dict set references $clock $pin
}
if {![dict size $references]} {
  utl::error FLW 93 "no reference register was chosen in $routed"
}
set stream [open $build/$routed.references w]
puts $stream [list set ::port_references $references]
close $stream
dict for {clock pin} $references {
  puts "$clock at FF: $pin"
}
