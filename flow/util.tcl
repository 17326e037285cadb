set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc read_physical_views {} {
  global platform macro_masters block_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach block $block_masters {
    read_lef $::env(BLOCK_BUILD)/$block/views/$block.lef
  }
}

# one corner, SS unless named; the macros have their typical view only
proc read_timing_views {{corner SS}} {
  global platform macro_masters block_masters
  foreach flavor {RVT LVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file $flavor $corner]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  foreach block $block_masters {
    read_liberty $::env(BLOCK_BUILD)/$block/views/${block}_[string tolower $corner].lib
  }
}

proc apply_design_settings {} {
  global platform
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* SDFL* DHL* DLL* ICG*}
  source $platform/setRC.tcl

  # The kit's settings give M8 and M9 no resistance, which stops the grid's
  # drop analysis at the top; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_stage {odb} {
  read_db $odb
  read_timing_views
  apply_design_settings
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# A name in the constraints that matches nothing is an error, never a warning.
proc read_constraints {mode} {
  global level reports
  set file constraints/$level.$mode.sdc
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|no valid objects|matched no)} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched]} {
    utl::error FLW 1 "$file names objects that do not exist:\n[join $unmatched "\n"]"
  }
}

# Every endpoint must be timed, every register clocked and every input but
# the asynchronous ones, which only a set_max_delay bounds, given a delay.
proc check_constraints {mode} {
  global reports asynchronous_inputs
  set file $reports/check_setup_$mode.txt
  check_setup -verbose > $file
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set kept {}
  set section ""
  foreach line $lines {
    if {[string match Warning:* $line]} {
      set section $line
    } elseif {[string match "*input ports missing set_input_delay*" $section] && [string trim $line] in $asynchronous_inputs} {
      continue
    }
    lappend kept $line
  }
  set problems [lsearch -all -inline -not -regexp $kept {^Warning: There are \d+ input ports missing set_input_delay\.$}]
  if {[llength $problems]} {
    utl::error FLW 2 "check_setup in mode $mode is not clean, see $file:\n[join $kept "\n"]"
  }
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 3 "expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro with its lower left corner at or below and left of (x, y),
# on the row and site grid, where place_macro then puts its pins on track.
proc place_macro_on_grid {inst x y orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set left [ord::dbu_to_microns [$core xMin]]
  set bottom [ord::dbu_to_microns [$core yMin]]
  set x [expr {$left + floor(($x - $left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$bottom + floor(($y - $bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # the snap to the tracks can cross the core's upper or right edge
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    if {[$box xMax] > [$core xMax]} {
      set x [expr {$x - $site_width}]
    }
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $row_height}]
    }
    # place_macro takes the macro's own old place for an overlap; check_macros
    # checks the real ones
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -allow_overlap
  }
}

proc block_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Each macro is fixed inside the core, on the manufacturing grid, in an
# orientation that keeps its pins on a vertical edge, and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [block_macros]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::error FLW 4 "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      utl::error FLW 5 "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 6 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 7 "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        utl::error FLW 8 "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
}

proc core_area_um2 {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

# cells, taps and macros over the core
proc area_summary {} {
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set flops 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller]} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
      }
    }
  }
  set core [core_area_um2]
  return [dict create cells $cells flops $flops cell_area $cell_area tap_area $tap_area \
    macro_area $macro_area core_area $core \
    utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core}]]
}

proc threshold_shares {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor] && ![string match TAPCELL* $master]} {
      dict incr counts $flavor
    }
  }
  set total [expr {max(1, [dict get $counts R] + [dict get $counts L] + [dict get $counts SL])}]
  return [dict map {flavor count} $counts {format %.1f [expr {100.0 * $count / $total}]}]
}

# short text report of a stage
proc write_stage_report {stage {timing 1}} {
  global reports build level
  set area [area_summary]
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set stream [open $reports/$stage.txt w]
  puts $stream "level          $level"
  puts $stream "stage          $stage"
  puts $stream [format "die            %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $stream [format "core           %.3f x %.3f um (%.1f um2)" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [dict get $area core_area]]
  puts $stream [format "cells          %d (%d flops)" [dict get $area cells] [dict get $area flops]]
  puts $stream [format "cell area      %.1f um2" [dict get $area cell_area]]
  puts $stream [format "tap area       %.1f um2" [dict get $area tap_area]]
  puts $stream [format "macro area     %.1f um2" [dict get $area macro_area]]
  puts $stream [format "utilization    %.1f %%" [dict get $area utilization]]
  set shares [threshold_shares]
  puts $stream [format "flavors        RVT %s %%, LVT %s %%, SLVT %s %%" [dict get $shares R] [dict get $shares L] [dict get $shares SL]]
  if {$timing} {
    puts $stream [format "setup wns      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $stream [format "setup tns      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $stream [format "hold wns       %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  close $stream
  puts [exec cat $reports/$stage.txt]
}

# signal ports whose names match any of the patterns, in bus order
proc ports_named {args} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pattern $args {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 21 "no port matches $args"
  }
  return [lsort -dictionary $names]
}

# Lay out groups of ports one after another along part of an edge, from
# first to last um (west to east, or south to north), each group taking a
# share of the span by its number of pins, in bus order.
proc place_port_groups {edge first last groups} {
  global pin_plan
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set pitch [expr {($last - $first) / double($total)}]
  set start $first
  foreach group $groups {
    set end [expr {$start + $pitch * [llength $group]}]
    set_io_pin_constraint -region $edge:[format %.3f $start]-[format %.3f $end] -pin_names $group -group -order
    foreach name $group {
      dict set pin_plan $name [list $edge $start $end]
    }
    set start $end
  }
}

# each pin lies on its planned edge, within its group's span
proc check_pin_plan {} {
  global pin_plan
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set wrong {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $pin_plan $name]} {
      lappend wrong "$name has no place in the pin plan"
      continue
    }
    lassign [dict get $pin_plan $name] edge start end
    set box [$term getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
      bottom { set ok [expr {[$box yMin] == [$die yMin] && $x >= $start - 0.1 && $x <= $end + 0.1}] }
      top { set ok [expr {[$box yMax] == [$die yMax] && $x >= $start - 0.1 && $x <= $end + 0.1}] }
      left { set ok [expr {[$box xMin] == [$die xMin] && $y >= $start - 0.1 && $y <= $end + 0.1}] }
      right { set ok [expr {[$box xMax] == [$die xMax] && $y >= $start - 0.1 && $y <= $end + 0.1}] }
    }
    if {!$ok} {
      lappend wrong "$name is at ($x, $y), not on $edge $start to $end"
    }
  }
  if {[llength $wrong]} {
    utl::error FLW 22 "pins off their plan:\n[join $wrong "\n"]"
  }
}

# every supply pin on the supply net of its kind
proc check_supply_connections {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 30 "[llength $open] supply pins are not on their net, first [lrange $open 0 9]"
  }
}

# x centres of the taps in each row, by row origin y
proc taps_by_row {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [dict map {y xs} $rows {lsort -integer $xs}]
}

# The kit allows 30 um from any cell to a tap in its row; every row
# segment must reach a tap from both of its ends.
proc check_tap_distance {} {
  set limit [ord::microns_to_dbu 30]
  set taps [taps_by_row]
  set far {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {![dict exists $taps [$box yMin]]} {
      lappend far "[$row getName] has no tap"
      continue
    }
    set xs [lsort -integer [lmap x [dict get $taps [$box yMin]] {
      if {$x < [$box xMin] || $x > [$box xMax]} continue
      set x
    }]]
    if {![llength $xs]} {
      lappend far "[$row getName] has no tap"
      continue
    }
    set gaps [list [expr {[lindex $xs 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $xs end]}]]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
      lappend gaps [expr {($b - $a) / 2}]
    }
    if {[tcl::mathfunc::max {*}$gaps] > $limit} {
      lappend far "[$row getName] has a site [ord::dbu_to_microns [tcl::mathfunc::max {*}$gaps]] um from its taps"
    }
  }
  if {[llength $far]} {
    utl::error FLW 31 "tap rule broken:\n[join [lrange $far 0 19] "\n"]"
  }
}

# each placed cell within 30 um of a tap in its own row
proc check_cell_tap_distance {} {
  set limit [ord::microns_to_dbu 30]
  set taps [taps_by_row]
  set far {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $taps [$box yMin]]} {
      lappend far [$inst getName]
      continue
    }
    set xs [dict get $taps [$box yMin]]
    set index [lsearch -sorted -integer -bisect $xs $x]
    set nearest {}
    foreach i [list $index [expr {$index + 1}]] {
      if {$i >= 0 && $i < [llength $xs]} {
        lappend nearest [expr {abs([lindex $xs $i] - $x)}]
      }
    }
    if {[tcl::mathfunc::min {*}$nearest] > $limit} {
      lappend far [$inst getName]
    }
  }
  if {[llength $far]} {
    utl::error FLW 32 "[llength $far] cells lie over 30 um from a tap, first [lrange $far 0 9]"
  }
}
