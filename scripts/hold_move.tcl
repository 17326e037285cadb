# usage: LEVEL=.. BUILD_DIR=.. STAGE=5_1_global_route|5_2_route OUT=file openroad -no_init -exit scripts/hold_move.tcl
# Writes the hold slack at FF of every endpoint below 60 ps, on global
# routing's estimate or on the routed database's extracted parasitics, as
# the flow's repair sees it (functional constraints, scan enable free).
source flow/util.tcl
source flow/corners.tcl

set stage $::env(STAGE)
open_corner_stage $build/$stage.odb
read_tree_constraints func
if {$stage eq "5_1_global_route"} {
  if {![grt::have_routes]} {
    utl::error FLW 90 "$build/$stage.odb holds no global route"
  }
  estimate_parasitics -global_routing
} else {
  foreach corner $flow_corners {
    read_spef -corner $corner $build/$stage.spef
  }
}

set stream [open $::env(OUT) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 60 -sort_by_slack] {
  set path [$path_end path]
  set start [lindex [$path pins] end]
  puts $stream [format "%s %s %.2f" [get_full_name [$path pin]] [get_full_name $start] [sta::time_sta_ui [$path_end slack]]]
  incr count
}
close $stream
if {!$count} {
  utl::error FLW 91 "no hold endpoint below 60 ps at FF in $stage"
}
puts "$count endpoints written to $::env(OUT)"
