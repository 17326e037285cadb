source flow/util.tcl
source flow/corners.tcl

open_corner_stage $build/5_1_global_route.odb
read_tree_constraints func
if {![grt::have_routes]} {
  utl::error FLW 73 "$build/5_1_global_route.odb holds no global route"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $build/5_2_route_maze.log -verbose 1

# antennas again on the real wires, each repair followed by a new route
set antenna_nets [check_antennas -report_file $reports/5_2_antennas.rpt]
for {set round 1} {$round <= 3 && $antenna_nets} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $build/5_2_route_maze.log -verbose 1
  set antenna_nets [check_antennas -report_file $reports/5_2_antennas.rpt]
}

set violations [router_violations $reports/5_2_route_drc.rpt]

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

write_stage_report 5_2_route 0
set stream [open $reports/5_2_route.txt a]
puts $stream "violations     $violations (router's markers)"
puts $stream "unrouted nets  $unrouted"
puts $stream "antenna nets   $antenna_nets"
close $stream
puts [exec cat $reports/5_2_route.txt]
if {$unrouted} {
  utl::error FLW 74 "$unrouted nets have no wires"
}
save_stage 5_2_route
