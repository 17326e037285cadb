source flow/util.tcl

# netlist
read_physical_views
read_timing_views
read_verilog $build/1_synth.v
link_design $level
apply_design_settings

# outline
if {[file exists flow/$level/outline.tcl]} {
  source flow/$level/outline.tcl
}
set die [list 0 0 $die_width $die_height]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# scan flops
source flow/scan_replace.tcl

# Both modes may name only what exists. Placement is timed in the functional
# mode: in shift mode OpenSTA passes no clock edge through an ICG whose SE is
# held at 1, so its gated registers are judged at sign-off only.
read_constraints shift
read_constraints func

# macros
source flow/$level/macros.tcl
check_macros

# starting utilization against the plan
set area [area_summary]
set stream [open $reports/outline.txt w]
puts $stream [format "starting utilization %.1f %%" [dict get $area utilization]]
if {[info exists target_utilization]} {
  set needed [expr {([dict get $area cell_area] + [dict get $area macro_area]) / ($target_utilization / 100.0)}]
  set aspect [expr {$die_height / $die_width}]
  puts $stream [format "core for %.0f %%        %.0f um2, %.1f x %.1f um at this aspect" $target_utilization $needed \
    [expr {sqrt($needed / $aspect)}] [expr {sqrt($needed * $aspect)}]]
}
close $stream
puts [exec cat $reports/outline.txt]

write_stage_report 2_1_floorplan 0
save_stage 2_1_floorplan
