# Hold repair on the routed database by cell swaps alone: a buffer on a
# path with less than the aimed hold slack at FF becomes a hold buffer
# (HB*xp67) of the same flavor that is no wider and keeps every routed pin
# access as it was, and where no buffer can, the register that captures a
# path that misses hold becomes its LVT twin. No cell moves and no wire
# changes, so the routing stays as routed; the space that a narrower cell
# frees is filled in the final stage.
#
# A swap stands only where, within 36 nm (two M1 spacings, beyond the
# 31 nm tip-to-tip extension) of every via pad that lands on the cell or
# beside it, the new cell adds no metal: each of its shapes there lies
# inside a shape of the old cell of the same pin or obstruction, save the
# pin that the pad itself lands on. That pad must still touch its pin, as
# much of it as before (a smaller overlap is a joint narrower than the
# metal, which sign-off's routing check marks as NS Metal), and keep 18 nm
# from the cell's other metal. The reading is first tried on the old cell:
# each of its signal pins must have a via pad on its own metal, or the
# cell is kept as it is.
#
# Every swap is timed and undone unless the hold slack at FF of the
# endpoint whose path it serves improves and the worst hold at FF stays at
# or above the lower of its value before the swap and the aim. A register
# swapped to LVT launches its own paths earlier, and at small slews its hold
# time in the FF library is longer than the RVT cell's, so it can lose hold.
#
# The routed database is the detailed route's, or the one with the eco
# stage's hold cells (ROUTED), with the parasitics and port references that
# the eco stage took from it. This session extracts nothing, since
# extraction drops the router's patches from the database in memory.

source flow/util.tcl
source flow/corners.tcl

set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_2_route"}]
open_corner_stage $build/$routed.odb
if {[info exists ::env(REFERENCES)]} {
  source $::env(REFERENCES)
}
read_tree_constraints func
foreach corner $flow_corners {
  read_spef -corner $corner $build/$routed.spef
}

# the least hold slack at FF that the swaps aim for, in ps, from the eco stage
set hold_target $::env(HOLD_TARGET)
set block [ord::get_db_block]
set keep [ord::microns_to_dbu 0.036]

# a master's shapes as {pin layer x0 y0 x1 y1}, placed as the instance is
proc placed_shapes {inst} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend boxes [$mterm getName] $geometry
      }
    }
  }
  foreach geometry [$master getObstructions] {
    lappend boxes OBS $geometry
  }
  set shapes {}
  foreach {pin geometry} $boxes {
    set layer [$geometry getTechLayer]
    if {$layer eq "NULL"} continue
    set x0 [$geometry xMin]; set y0 [$geometry yMin]; set x1 [$geometry xMax]; set y1 [$geometry yMax]
    switch $orient {
      R0 { set box [list $x0 $y0 $x1 $y1] }
      MX { set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
      MY { set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
      R180 { set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
      default { utl::error FLW 80 "[$inst getName] has orientation $orient, which the swap check does not handle" }
    }
    lassign $box bx0 by0 bx1 by1
    lappend shapes [list $pin [$layer getName] [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
  }
  return $shapes
}

# the lowest pads of the vias of a net, as {layer x0 y0 x1 y1}
proc via_pads {net} {
  set pads {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pads
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
          $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_POINT]} {
      set point [$decoder getPoint]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set bottom [$via getBottomLayer]
      lassign $point px py
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $bottom} {
          lappend pads [list [$bottom getName] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
            [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $pads
}

# pads of every net on the cell or on a cell beside it
proc nearby_pads {inst} {
  global block keep
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keep}]; set y0 [expr {[$box yMin] - $keep}]
  set x1 [expr {[$box xMax] + $keep}]; set y1 [expr {[$box yMax] + $keep}]
  set nets {}
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set pads {}
  dict for {name net} $nets {
    foreach pad [via_pads $net] {
      lassign $pad layer px0 py0 px1 py1
      if {$px1 < $x0 || $px0 > $x1 || $py1 < $y0 || $py0 > $y1} continue
      lappend pads $pad
    }
  }
  return $pads
}

# shapes on a pad's layer, clipped to a window around it
proc clipped_shapes {shapes pad} {
  global keep
  lassign $pad layer px0 py0 px1 py1
  set wx0 [expr {$px0 - $keep}]; set wy0 [expr {$py0 - $keep}]
  set wx1 [expr {$px1 + $keep}]; set wy1 [expr {$py1 + $keep}]
  set clipped {}
  foreach shape $shapes {
    lassign $shape pin slayer x0 y0 x1 y1
    if {$slayer ne $layer} continue
    set cx0 [expr {max($x0, $wx0)}]; set cy0 [expr {max($y0, $wy0)}]
    set cx1 [expr {min($x1, $wx1)}]; set cy1 [expr {min($y1, $wy1)}]
    if {$cx0 < $cx1 && $cy0 < $cy1} {
      lappend clipped [list $pin $slayer $cx0 $cy0 $cx1 $cy1]
    }
  }
  return $clipped
}

proc touches {shape pad} {
  lassign $shape pin layer x0 y0 x1 y1
  lassign $pad player px0 py0 px1 py1
  return [expr {$layer eq $player && $px0 <= $x1 && $px1 >= $x0 && $py0 <= $y1 && $py1 >= $y0}]
}

# whether a shape of the pin on the layer holds the box
proc contains {shapes pin layer x0 y0 x1 y1} {
  foreach shape $shapes {
    lassign $shape spin slayer sx0 sy0 sx1 sy1
    if {$spin eq $pin && $slayer eq $layer && $sx0 <= $x0 && $sy0 <= $y0 && $sx1 >= $x1 && $sy1 >= $y1} {
      return 1
    }
  }
  return 0
}

# Empty when the new shapes keep the access of each pad, else the reason.
# pads: {pin pad} pairs, the pin empty for a pad of another cell
proc access_change {old new pads} {
  set spacing [ord::microns_to_dbu 0.018]
  foreach entry $pads {
    lassign $entry own pad
    set was [clipped_shapes $old $pad]
    set is [clipped_shapes $new $pad]
    foreach shape $is {
      lassign $shape pin layer x0 y0 x1 y1
      # more metal of the pin that the pad lands on joins the same net
      if {$pin eq $own} continue
      if {![contains $was $pin $layer $x0 $y0 $x1 $y1]} {
        return "$pin metal on $layer near the pad at [lrange $pad 1 2] is new"
      }
    }
    if {$own eq {}} continue
    set landed 0
    lassign $pad player px0 py0 px1 py1
    foreach shape $is {
      lassign $shape pin layer x0 y0 x1 y1
      if {$layer ne $player} continue
      if {$pin eq $own} {
        if {[touches $shape $pad]} {
          set landed 1
        }
        continue
      }
      set gap_x [expr {max($x0 - $px1, $px0 - $x1, 0)}]
      set gap_y [expr {max($y0 - $py1, $py0 - $y1, 0)}]
      if {max($gap_x, $gap_y) < $spacing} {
        return "$pin metal on $layer comes within 18 nm of the pad of $own at [lrange $pad 1 2]"
      }
    }
    if {!$landed} {
      return "the pad at [lrange $pad 1 2] no longer touches $own"
    }
    # the pin must cover at least what it covered of the pad: a smaller
    # overlap leaves a joint narrower than the metal's width (NS Metal)
    foreach shape [clipped_shapes $old $pad] {
      lassign $shape pin layer x0 y0 x1 y1
      if {$pin ne $own} continue
      set cx0 [expr {max($x0, $px0)}]; set cy0 [expr {max($y0, $py0)}]
      set cx1 [expr {min($x1, $px1)}]; set cy1 [expr {min($y1, $py1)}]
      if {$cx0 >= $cx1 || $cy0 >= $cy1} continue
      if {![contains $is $own $layer $cx0 $cy0 $cx1 $cy1]} {
        return "$own covers less of the pad at [lrange $pad 1 2] than before"
      }
    }
  }
  return {}
}

# hold buffers of the same flavor, no wider than the cell, widest first; for
# a register, the same cell in LVT, whose layout differs from RVT in the
# threshold implant alone and whose hold time is shorter
proc swap_candidates {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> cell flavor]} {
    return {}
  }
  if {[$master isSequential]} {
    set other [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    if {$flavor eq "R" && $other ne "NULL"} {
      return [list [$other getName]]
    }
    return {}
  }
  set candidates {}
  foreach size {4 3 2 1} {
    set other [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_$flavor]
    if {$other ne "NULL" && $other ne $master && [$other getWidth] <= [$master getWidth]} {
      lappend candidates [$other getName]
    }
  }
  return $candidates
}

# Swaps the instance to the first candidate that keeps the pin access;
# returns the new master's name, or nothing.
proc swap_keeping_access {inst} {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set shapes [placed_shapes $inst]
  # pads on the cell's own pins, each with its pin, then the others near it
  set pads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set landed 0
    foreach pad [via_pads $net] {
      foreach shape $shapes {
        if {[lindex $shape 0] eq $pin && [touches $shape $pad]} {
          set landed 1
          lappend pads [list $pin $pad]
          break
        }
      }
    }
    # a pin reached without a via of its own cannot be judged, so it is kept
    if {!$landed} {
      puts "swap $name refused: no via of [$net getName] lands on $pin as read"
      return {}
    }
  }
  foreach pad [nearby_pads $inst] {
    if {[lsearch -exact -index 1 $pads $pad] < 0} {
      lappend pads [list {} $pad]
    }
  }
  foreach candidate [swap_candidates $inst] {
    replace_cell $name $candidate
    set reason [access_change $shapes [placed_shapes $inst] $pads]
    if {$reason eq {}} {
      return $candidate
    }
    puts "swap $name to $candidate refused: $reason"
    replace_cell $name $old
  }
  return {}
}

proc endpoint_hold {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes FF -to $pin] 0]
  return [sta::time_sta_ui [$path_end slack]]
}

# buffers on the data path of a path end, from its endpoint back, and the
# capturing register where the path misses hold
proc swap_sites {path_end} {
  set sites {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    set inst [$pin instance]
    set cell {}
    catch {set cell [$inst liberty_cell]}
    if {$cell eq {} || $cell eq "NULL" || ![$cell is_buffer]} break
    set name [[sta::sta_to_db_inst $inst] getName]
    if {$name ni $sites} {
      lappend sites $name
    }
  }
  set capture [sta::sta_to_db_inst [[lindex $pins 0] instance]]
  if {[sta::time_sta_ui [$path_end slack]] < 0.0 && [[$capture getMaster] isSequential]} {
    lappend sites [$capture getName]
  }
  return $sites
}

set setup_before [corner_slack SS max]
set hold_before [corner_slack FF min]
set swapped {}
set refused {}
set undone 0
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes FF -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
  if {![llength $ends]} break
  # names only: a swap leaves the path objects stale
  set paths {}
  foreach path_end $ends {
    lappend paths [get_full_name [[$path_end path] pin]] [swap_sites $path_end]
  }
  set changed 0
  foreach {endpoint sites} $paths {
    foreach name $sites {
      if {[dict exists $swapped $name] || $name in $refused} continue
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      set endpoint_before [endpoint_hold $endpoint]
      set worst_before [corner_slack FF min]
      set new [swap_keeping_access $inst]
      if {$new eq {}} {
        lappend refused $name
        continue
      }
      set endpoint_after [endpoint_hold $endpoint]
      set worst_after [corner_slack FF min]
      set reason {}
      if {[corner_slack SS max] < min(0.0, $setup_before)} {
        set reason "setup at SS would fall below zero"
      } elseif {$endpoint_after <= $endpoint_before} {
        set reason [format "hold at %s would go from %.1f to %.1f ps at FF" $endpoint $endpoint_before $endpoint_after]
      } elseif {$worst_after < min($worst_before, $hold_target)} {
        set reason [format "the worst hold at FF would fall from %.1f to %.1f ps" $worst_before $worst_after]
      }
      if {$reason ne {}} {
        puts "swap $name to $new refused: $reason"
        replace_cell $name $old
        lappend refused $name
        incr undone
        continue
      }
      dict set swapped $name [list $old $new]
      incr changed
      break
    }
  }
  if {!$changed} break
}

set setup [corner_slack SS max]
set hold [corner_slack FF min]
dict for {name masters} $swapped {
  puts "swapped $name [lindex $masters 0] -> [lindex $masters 1]"
}
set stream [open $reports/5_3_eco.txt a]
puts $stream [format "swapped        %d cells kept, %d undone (setup or hold), %d refused (pin access)" \
  [dict size $swapped] $undone [expr {[llength $refused] - $undone}]]
puts $stream [format "after swaps    setup %.1f ps at SS, hold %.1f ps at FF (were %.1f, %.1f)" \
  $setup $hold $setup_before $hold_before]
close $stream

# With HOLD_STRICT set, a miss of the aim fails the stage with its endpoints.
if {[info exists ::env(HOLD_STRICT)] && $hold < $hold_target} {
  foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack] {
    puts [format "hold %.1f ps at FF: %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end path] pin]]]
  }
  utl::error FLW 83 [format "hold is %.1f ps at FF after the swaps, below their aim of %.1f ps" $hold $hold_target]
}
save_stage 5_3_eco
