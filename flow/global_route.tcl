source flow/util.tcl
source flow/corners.tcl

open_corner_stage $build/4_cts.odb
read_tree_constraints func
set hold_buffers_before [hold_buffer_count]

# Weak drivers of long nets are sized before routing. Sized inside the
# incremental route, the next repair stopped on stale parasitics (EST-0104).
source flow/long_nets.tcl

# routing layers, with a quarter of each layer's tracks kept for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# A route that does not converge stops the stage here.
utl::teeStringBegin
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
if {![regexp {\nTotal +\d+ +\d+ +([\d.]+)% +(\d+) +/ +(\d+) +/ +(\d+)} $route_log -> usage horizontal vertical overflow]} {
  utl::error FLW 72 "no congestion figures in the global route's report"
}
estimate_parasitics -global_routing
puts "routed: setup [format %.1f [corner_slack SS max]] ps at SS, hold [format %.1f [corner_slack FF min]] ps at FF"

# a level's own balancing on the routed estimate, ahead of repair
if {[file exists flow/$level/route_balance.tcl]} {
  source flow/$level/route_balance.tcl
}

# Repair on the routed parasitics, legalized and rerouted where cells moved.
# The reroute moves slack by a few ps, so the round is repeated until both
# corners are clean or the third round is done. Long nets came out of
# detailed routing with up to a quarter more slew than estimated here, so
# slew and capacitance are repaired with a margin.
set hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : 10}]
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 20
  repair_timing -setup -setup_margin 5 -repair_tns 100
  # A level with margins by endpoint class repairs its data paths first,
  # with the scan inputs' checks set aside, and then every endpoint at the
  # scan inputs' margin.
  if {[info exists route_hold_margins]} {
    set scan_flops [get_lib_cells */SDF*]
    set_disable_timing $scan_flops -from CLK -to SI
    repair_hold -hold_margin [dict get $route_hold_margins data] -max_buffer_percent 40
    unset_disable_timing $scan_flops -from CLK -to SI
    repair_hold -hold_margin [dict get $route_hold_margins scan] -max_buffer_percent 40
  } else {
    repair_hold -hold_margin $hold_margin -max_buffer_percent 40
  }
  check_slvt_share
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
  estimate_parasitics -global_routing
  puts "round $round: setup [format %.1f [corner_slack SS max]] ps at SS, hold [format %.1f [corner_slack FF min]] ps at FF"
  if {[corner_slack SS max] >= 0 && [corner_slack FF min] >= 0} break
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing there
repair_antennas
check_antennas -report_file $reports/5_1_antennas.rpt

check_placement -verbose -report_file_name $reports/check_placement_global_route.rpt
check_cell_tap_distance
check_supply_connections

estimate_parasitics -global_routing
check_constraints func
write_stage_report 5_1_global_route 0
set stream [open $reports/5_1_global_route.txt a]
puts $stream [format "global route   %s %% of the tracks, overflow %d (%d horizontal, %d vertical)" $usage $overflow $horizontal $vertical]
puts $stream [format "hold buffers   %d added here" [expr {[hold_buffer_count] - $hold_buffers_before}]]
close $stream
write_corner_timing 5_1_global_route
save_stage 5_1_global_route
