# Holds a placed level and its flow settings to the floorplan and scan targets of the specification.
# openroad -no_init -exit scripts/check_floorplan.tcl, with LEVEL, FLOORPLAN_DB (the floorplan database, for the
# starting utilization) and PLACED_DB (a placed and stitched database) set.

set level $::env(LEVEL)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc pass {text} {
  puts "pass $text"
}

# targets
set targets {
  rfc_coder {
    keepout 1.0 utilization 50 utilization_tolerance 1.5 top_layer M6 pin_edge bottom chain_limit 2000
    macros {u_init R180 u_ob R0 u_w0 MY u_w1 R0 u_w2 MY u_w3 R0}
    corners {u_init south_west u_ob south_east u_w0 north u_w1 north u_w2 north u_w3 north}
    pins_east_of u_init
  }
  rfc_frontend {
    keepout 1.0 utilization 53 utilization_tolerance 1.5 top_layer M6 pin_edge bottom chain_limit 2000
    macros {u_r0 MY u_r1 R0 u_r2 MY u_r3 R0}
    corners {u_r0 north u_r1 north u_r2 north u_r3 north}
  }
  rfc_top {
    keepout 1.0 top_layer M7 chain_limit 2000 channel_limit 12.0 aspect {1.5 1.7}
    channels {u_coder0 u_frontend u_frontend u_coder1}
    macros {u_coder0 R0 u_coder1 MY u_coder2 MX u_coder3 R180 u_frontend R0}
    corners {u_coder0 north u_coder1 north u_frontend north u_coder2 south u_coder3 south}
    pin_sides {pix_* left m_axis_* right clk_* bottom rst_* bottom scan_* bottom test_mode bottom}
  }
}
if {![dict exists $targets $level]} {
  error "no targets for level $level"
}
set target [dict get $targets $level]

# settings of the flow
source flow/$level/settings.tcl
set settings_layer [expr {[info exists max_routing_layer] ? $max_routing_layer : ""}]
if {$settings_layer ne [dict get $target top_layer]} {
  fail "flow setting max_routing_layer is '$settings_layer', the specification's top layer is [dict get $target top_layer]"
} else {
  pass "flow routes up to $settings_layer"
}

proc macro_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc owner_name {inst} {
  set name [$inst getName]
  regsub {[./]u_macro$} $name {} name
  return $name
}

proc open_database {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# starting utilization on the floorplan database
if {[dict exists $target utilization]} {
  set block [open_database $::env(FLOORPLAN_DB)]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  set goal [dict get $target utilization]
  set tolerance [dict get $target utilization_tolerance]
  if {abs($utilization - $goal) > $tolerance} {
    fail [format "starting utilization %.1f%%, the specification's is %d%% (within %.1f)" $utilization $goal $tolerance]
  } else {
    pass [format "starting utilization %.1f%% against %d%%" $utilization $goal]
  }
}

set block [open_database $::env(PLACED_DB)]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [[$block getTech] getDbUnitsPerMicron]

# macro orientation and position
set macros {}
foreach inst [macro_instances $block] {
  dict set macros [owner_name $inst] $inst
}
dict for {name orientation} [dict get $target macros] {
  if {![dict exists $macros $name]} {
    fail "macro $name is missing"
    continue
  }
  set inst [dict get $macros $name]
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name is [$inst getOrient], the plan's orientation is $orientation"
  } else {
    pass "macro $name $orientation"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
}
foreach name [dict keys $macros] {
  if {![dict exists [dict get $target macros] $name]} {
    fail "macro $name is not in the plan"
  }
}

set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
dict for {name place} [dict get $target corners] {
  if {![dict exists $macros $name]} continue
  set box [[dict get $macros $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set north [expr {$y > $middle_y}]
  set east [expr {$x > $middle_x}]
  set right [switch $place {
    north {expr {$north}}
    south {expr {!$north}}
    south_west {expr {!$north && !$east}}
    south_east {expr {!$north && $east}}
  }]
  if {$right} {
    pass "macro $name in the $place"
  } else {
    fail "macro $name is not in the $place"
  }
}

# keep-outs: no row, and so no standard cell, within the keep-out of a macro
set keepout [expr {round([dict get $target keepout] * $dbu)}]
foreach inst [macro_instances $block] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keepout + 1}]
  set y1 [expr {[$box yMin] - $keepout + 1}]
  set x2 [expr {[$box xMax] + $keepout - 1}]
  set y2 [expr {[$box yMax] + $keepout - 1}]
  set crossing 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      incr crossing
    }
  }
  if {$crossing} {
    fail "$crossing rows reach into the keep-out of [owner_name $inst]"
  } else {
    pass "keep-out around [owner_name $inst]"
  }
}

# plain channels between the partitions that the plan sets side by side
if {[dict exists $target channel_limit]} {
  set limit [expr {round([dict get $target channel_limit] * $dbu)}]
  foreach {west east} [dict get $target channels] {
    if {![dict exists $macros $west] || ![dict exists $macros $east]} continue
    set gap [expr {[[[dict get $macros $east] getBBox] xMin] - [[[dict get $macros $west] getBBox] xMax]}]
    set width [expr {double($gap) / $dbu}]
    if {$gap > $limit || $gap < 0} {
      fail [format "the channel between %s and %s is %.2f um wide, the limit is %.1f um" $west $east $width [dict get $target channel_limit]]
    } else {
      pass [format "channel between %s and %s %.2f um" $west $east $width]
    }
  }
}

# aspect of the top
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < $low || $aspect > $high} {
    fail [format "die aspect %.2f is outside %.2f to %.2f" $aspect $low $high]
  } else {
    pass [format "die aspect %.2f" $aspect]
  }
}

# pin sides and layers
proc pin_side {box die} {
  set distances [list \
    left [expr {[$box xMin] - [$die xMin]}] \
    right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] \
    top [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  set best ""
  foreach {name distance} $distances {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}

set layer_limit [[[$block getTech] findLayer [dict get $target top_layer]] getRoutingLevel]
set east_limit ""
if {[dict exists $target pins_east_of]} {
  set east_limit [[[dict get $macros [dict get $target pins_east_of]] getBBox] xMax]
}
set wrong_side 0
set wrong_layer 0
set west_of_band 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set boxes [lmap pin [$term getBPins] {$pin getBBox}]
  if {![llength $boxes]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex $boxes 0]
  set side [pin_side $box $die]
  set wanted ""
  if {[dict exists $target pin_edge]} {
    set wanted [dict get $target pin_edge]
  } else {
    dict for {pattern edge} [dict get $target pin_sides] {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
  }
  if {$wanted ne "" && $side ne $wanted} {
    incr wrong_side
    if {$wrong_side <= 5} {
      fail "port $name is on the $side edge, the plan's is $wanted"
    }
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $layer_limit} {
        incr wrong_layer
      }
    }
  }
  if {$east_limit ne "" && [$box xMin] < $east_limit} {
    incr west_of_band
  }
}
if {$wrong_side} {
  fail "$wrong_side ports are off their planned edge"
} else {
  pass "every port on its planned edge"
}
if {$wrong_layer} {
  fail "$wrong_layer pin shapes lie above [dict get $target top_layer]"
} else {
  pass "pins at or below [dict get $target top_layer]"
}
if {$east_limit ne ""} {
  if {$west_of_band} {
    fail "$west_of_band ports lie west of the east edge of [dict get $target pins_east_of]"
  } else {
    pass "every port east of [dict get $target pins_east_of]"
  }
}

# scan: every flop but the reset synchronizers' is a scan flop, chains within their limit and domain
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops, for example [lindex $plain 0]"
} else {
  pass "every flop but the reset synchronizers is a scan flop"
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chain_limit [dict get $target chain_limit]
set chains 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^scan_out\[(\d+)\]$} $name -> index]} continue
  set net [$term getNet]
  set length 0
  set reached ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach other [$net getBTerms] {
        if {[$other getIoType] eq "INPUT"} {
          set reached [$other getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
      # a partition's own chain, judged at its own level
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
      set length 1
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$length > 100000} break
  }
  if {$reached ne "scan_in\[$index\]"} {
    fail "scan_out\[$index\] does not trace back to scan_in\[$index\] (stopped after $length flops)"
  } elseif {$length > $chain_limit} {
    fail "chain $index has $length flops, the limit is $chain_limit"
  } elseif {$length == 0} {
    fail "chain $index holds no flop"
  } else {
    incr chains
  }
}
if {$chains} {
  pass "$chains chains traced from scan_out to scan_in"
} elseif {![llength $failures]} {
  fail "no scan chain found"
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
