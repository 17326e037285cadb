source flow/util.tcl

open_stage $build/3_1_global_place.odb
read_constraints func
estimate_parasitics -placement

# The hold bands in front of the macro pins have served global placement.
# The detailed placer and its checks would read them as hard blockages.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# legal placement, then setup repair with every threshold flavor
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
set slvt [dict get [threshold_shares] SL]
if {$slvt > 25.0} {
  utl::error FLW 61 "SLVT is $slvt % of the cells, above the 25 % allowed"
}
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt
check_cell_tap_distance
check_supply_connections
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
check_constraints func
source flow/timing_reports.tcl

write_stage_report 3_2_detail_place
save_stage 3_2_detail_place

# congestion estimate: a global route of the placed design, not kept
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp {\nTotal +\d+ +\d+ +([\d.]+)% +(\d+) +/ +(\d+) +/ +(\d+)} $route_log -> usage horizontal vertical overflow]} {
  utl::error FLW 60 "no congestion figures in the global route's report"
}
set stream [open $reports/3_2_detail_place.txt a]
puts $stream [format "global route   %s %% of the tracks, overflow %d (%d horizontal, %d vertical)" $usage $overflow $horizontal $vertical]
close $stream
