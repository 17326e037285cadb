# Hold misses left on the routed database get a delay cell at the load pin,
# and the nets that changed are routed again. Each cell is the smallest of
# the kit's hold buffers whose delay at FF covers the miss, and only where
# setup at SS keeps its margin. Parasitics are the eco stage's extraction of
# the routed database; the new nets are short and have none until the stage
# extracts again.

source flow/util.tcl
source flow/corners.tcl

set routed $::env(ROUTED)
open_corner_stage $build/$routed.odb
source $::env(REFERENCES)
read_tree_constraints func
foreach corner $flow_corners {
  read_spef -corner $corner $build/$routed.spef
}
set block [ord::get_db_block]
set hold_target $::env(HOLD_TARGET)

# delay at FF and SS of each hold buffer at a light load, in ps (Liberty)
set delay_cells {
  HB1xp67_ASAP7_75t_R 15 30
  HB2xp67_ASAP7_75t_R 22 45
  HB3xp67_ASAP7_75t_R 30 60
  HB4xp67_ASAP7_75t_R 38 78
}
set setup_keep 30.0

proc pin_slack {pin scene side} {
  set ends [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Endpoints below the aim, with what each needs. The port references move
# once the cells are in, which left port paths of the coder up to 0.7 ps
# below the aim, so endpoints within 1 ps above it take a cell too.
set misses {}
foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target + 1.0}] -sort_by_slack] {
  set pin [[$path_end path] pin]
  lappend misses [list [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
}
puts "[llength $misses] endpoints below [expr {$hold_target + 1.0}] ps of hold at FF"
if {![llength $misses]} {
  set stream [open $reports/5_3_eco.txt a]
  puts $stream "hold cells     none needed"
  close $stream
  exit
}

# every placed cell stays where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set inserted 0
set skipped {}
set touched {}
foreach miss $misses {
  lassign $miss name slack
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend skipped "$name (a port)"
    continue
  }
  set setup [pin_slack $pin SS max]
  set need [expr {$hold_target - $slack + 2.0}]
  set cell {}
  foreach {master fast slow} $delay_cells {
    if {$fast >= $need} {
      set cell $master
      break
    }
  }
  if {$cell eq {}} {
    set cell $master
  }
  if {$setup ne {} && $setup - $slow < $setup_keep} {
    lappend skipped "$name (setup [format %.1f $setup] ps at SS)"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend touched [$net getName]
  incr inserted
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/check_placement_hold_insert.rpt

# A new router session reads the clock nets' double spacing as markers
# against the rails beside their routed wires (394 on the front end), so the
# rule is taken off the clock nets, whose wires stay as they are.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# the nets that lost a pin are routed again from scratch
foreach name [lsort -unique $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/5_3_insert_congestion.rpt
detailed_route -output_drc $reports/5_3_insert_drc.rpt -output_maze $build/5_3_insert_maze.log -verbose 1

set violations [router_violations $reports/5_3_insert_drc.rpt]
if {$violations} {
  utl::error FLW 84 "$violations routing violations after the hold cells' route"
}

set stream [open $reports/5_3_eco.txt a]
puts $stream [format "hold cells     %d inserted at load pins, %d left to the swaps for setup" $inserted [llength $skipped]]
close $stream
foreach name $skipped {
  puts "no hold cell at $name"
}
write_db $build/5_3_insert.odb
