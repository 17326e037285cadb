# Hold misses left on the routed database get a delay cell at the load pin,
# and the nets that changed are routed again. Each cell is the smallest of
# the kit's hold buffers whose delay covers the miss at each corner that has
# one, and only where setup at SS keeps its margin. Parasitics are the eco
# stage's extraction of the routed database; the new nets are short and have
# none until the stage extracts again.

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
# below the aim, so endpoints within 1 ps above it take a cell too. A port
# path into a gated register of the top missed hold at SS alone, where the
# clock's insertion grows faster than the data path, so every corner is read.
# TT is sized by the FF delay, which is the smaller.
set misses {}
foreach corner {FF TT SS} {
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target + 1.0}] -sort_by_slack]
  foreach path_end $ends {
    set name [get_full_name [[$path_end path] pin]]
    dict set misses $name $corner [sta::time_sta_ui [$path_end slack]]
  }
  puts "[llength $ends] endpoints below [expr {$hold_target + 1.0}] ps of hold at $corner"
}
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
dict for {name slacks} $misses {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend skipped "$name (a port)"
    continue
  }
  set setup [pin_slack $pin SS max]
  set need_fast 0.0
  set need_slow 0.0
  dict for {corner slack} $slacks {
    set need [expr {$hold_target - $slack + 2.0}]
    if {$corner eq "SS"} {
      set need_slow [expr {max($need_slow, $need)}]
    } else {
      set need_fast [expr {max($need_fast, $need)}]
    }
  }
  set cell {}
  foreach {master fast slow} $delay_cells {
    if {$fast >= $need_fast && $slow >= $need_slow} {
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

# The nets that lost a pin are routed again from scratch, and so is the net
# of each pin that an earlier attempt's route found without an access point
# (DRT-1231). On the top such a pin lay 13 um from the one new cell, on a net
# that the stage had not touched, and its old wires stopped the route.
set access_pins [expr {[info exists ::env(ACCESS_PINS)] ? $::env(ACCESS_PINS) : {}}]
foreach name $access_pins {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 95 "no instance for the pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 96 "no net on the pin $name"
  }
  puts "routed again from scratch: [[$iterm getNet] getName], on $name"
  lappend touched [[$iterm getNet] getName]
}
foreach name [lsort -unique $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/5_3_insert_congestion.rpt
# A pin without an access point is written down for the next attempt, which
# flow/eco.tcl starts in a new session.
file delete -force $build/5_3_insert.access
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $reports/5_3_insert_drc.rpt -output_maze $build/5_3_insert_maze.log -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  set names {}
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend names $name
  }
  if {[llength $names]} {
    set stream [open $build/5_3_insert.access w]
    puts $stream [lsort -unique $names]
    close $stream
  }
  utl::error FLW 97 "the hold cells' route stopped: $message"
}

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
