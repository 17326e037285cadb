source flow/util.tcl
source flow/corners.tcl

open_corner_stage $build/3_2_detail_place.odb
read_constraints func
estimate_parasitics -placement
set cells_placed [dict get [area_summary] cells]

# The functional constraints hold the scan enable constant, so electrical
# repair has left its fanout of every flop to one buffer; it gets its tree
# here, with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that feed them, so their clock pins are taken off
# the net here and joined to the register tree once it is built.
set macro_clock_pins {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
if {[llength $macro_masters] && ![llength $macro_clock_pins]} {
  utl::error FLW 70 "no macro clock pin found"
}

# Tree below the port and below each clock gate. With two corners loaded the
# builder finds no layout for its dummy loads (CTS-0118), so it goes without.
# A partition's clock pin is balanced with its view's insertion delay, so the
# top's registers are clocked with the partition's own.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# buffers of the tree below a net, as far as the first register or gate,
# that drive a register clock pin
proc register_tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set clocks_register 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $inst
      } elseif {[$master isBlock]} {
        continue
      } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set clocks_register 1
      }
    }
    if {$clocks_register && $driver ne "" && [regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Each macro gets a buffer of its own beside its clock pins, driven from the
# same net as the nearest leaf buffer of the register tree and of the same
# cell, so that it is clocked with the registers next to it.
set block [ord::get_db_block]
set pins_by_macro {}
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend pins_by_macro [[$iterm getInst] getName] $entry
}
dict for {macro entries} $pins_by_macro {
  set inst [$block findInst $macro]
  set box [$inst getBBox]
  set pin_x 0
  set pin_y 0
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $entries]}]
    set pin_y [expr {$pin_y + $y / [llength $entries]}]
  }
  set leaves [register_tree_leaves [$block findNet [lindex $entries 0 1]]]
  if {![llength $leaves]} {
    utl::error FLW 71 "no register tree leaf below [lindex $entries 0 1] for $macro"
  }
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set load_pins {}
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm connect $parent
    lappend load_pins [get_pins $macro/[[$iterm getMTerm] getName]]
  }
  set outward [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $outward}]
  } else {
    set x [expr {[$box xMax] + $outward}]
  }
  set name [string map {. _} $macro]_clock
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins $load_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y]] -buffer_name ${name}_buffer -net_name $name
  puts "$macro clocked beside [$nearest getName] ([[$nearest getMaster] getName], [format %.1f [ord::dbu_to_microns $best]] um away)"
}
detailed_placement

# constraints again, now with the tree's arrival at the port registers
read_tree_constraints func

# gated branches and macros against the registers
source flow/port_balance.tcl
source flow/clock_skew.tcl
foreach clock_name [lmap clock [all_clocks] {get_name $clock}] {
  puts "$clock_name registers before: [skew_spread $clock_name]"
  balance_gate_groups $clock_name $gate_balance_tolerance
  if {[llength $macro_masters]} {
    advance_macro_clocks $clock_name $macro_clock_lead
  }
  detailed_placement
  read_tree_constraints func
  puts "$clock_name registers after: [skew_spread $clock_name]"
}

if {[file exists flow/$level/clock_balance.tcl]} {
  source flow/$level/clock_balance.tcl
  detailed_placement
  read_tree_constraints func
}

# Port registers are held within 62.5 ps of the mean arrival at sign-off;
# routing moved them by up to 20 ps, so the tree aims at 30.
foreach clock_name [lmap clock [all_clocks] {get_name $clock}] {
  puts "$clock_name port registers before: [port_balance_spread $clock_name] ps from the mean"
  port_balance $clock_name 30
  detailed_placement
  read_tree_constraints func
  puts "$clock_name port registers after: [port_balance_spread $clock_name] ps from the mean"
}
estimate_parasitics -placement
puts "before repair: setup [format %.1f [corner_slack SS max]] ps at SS, hold [format %.1f [corner_slack FF min]] ps at FF"

# setup at SS, then hold at both corners; each macro input was planned for
# about five hold buffers
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold -hold_margin 10 -max_buffer_percent 40
check_slvt_share
detailed_placement
if {![info exists repair_mirroring] || $repair_mirroring} {
  optimize_mirroring
}
check_placement -verbose -report_file_name $reports/check_placement_cts.rpt
check_cell_tap_distance
check_supply_connections

estimate_parasitics -placement
check_constraints func
write_stage_report 4_cts 0
set stream [open $reports/4_cts.txt a]
puts $stream [format "cells added    %d" [expr {[dict get [area_summary] cells] - $cells_placed}]]
close $stream
write_corner_timing 4_cts
save_stage 4_cts
