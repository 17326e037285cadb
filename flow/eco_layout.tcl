source flow/util.tcl
source flow/corners.tcl
source flow/eco_count.tcl
source flow/eco_wires.tcl

# the routed base on its final parasitics
set base $::env(ECO_BASE)
open_corner_stage $base/6_final.odb
read_tree_constraints func
foreach corner $flow_corners {
  read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# eco_cells {name master {pin net ...} {{spare_master {pin spare_pin ...}} ...}},
# eco_cut {net old_driver pin} and eco_dead {name ...}, from flow/eco_patch.py
source $::env(ECO_PATCH)
set stream [open $reports/eco_layout.txt w]
puts $stream "base           $base/6_final.odb"
puts $stream "patch          [llength $eco_cells] cells on [llength $eco_cut] cut nets, [llength $eco_dead] base cells dead"
close $stream

# paths through the cells that the patch replaces, on the base's parasitics
report_paths_through before $eco_dead $reports/eco_paths_before.txt
set base_slack [dict create]
foreach corner $flow_corners {
  dict set base_slack $corner [list [corner_slack $corner max] [corner_slack $corner min]]
}

set snapshot [placement_snapshot]

remove_fillers

# nets whose pins change, to be routed again
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Sign-off holds the wires on M5, V5 and M6 as the base has them. The patch
# therefore taps a buffered copy of a net that is wired there.
set frozen_layers {M5 V5 M6}
proc on_frozen_layers {net} {
  global frozen_layers
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set found 0
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {!$found} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    set layers {}
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layers [[$decoder getLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layers [lmap box [[$decoder getTechVia] getBoxes] {[$box getTechLayer] getName}]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layers [lmap box [[$decoder getVia] getBoxes] {[$box getTechLayer] getName}]
    }
    foreach layer $layers {
      if {$layer in $frozen_layers} {
        set found 1
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $found
}

set copies $eco_copies
set tapped {}
set patched_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins options
  set master_object [[ord::get_db] findMaster $master]
  set new_pins {}
  foreach {pin net_name} $pins {
    if {[[$master_object findMTerm $pin] getIoType] eq "INPUT" && [dict exists $copies $net_name]
        && [on_frozen_layers [$block findNet $net_name]]} {
      foreach copy [dict get $copies $net_name] {
        if {![on_frozen_layers [$block findNet $copy]]} {
          lappend tapped "$net_name by its copy $copy"
          set net_name $copy
          break
        }
      }
    }
    lappend new_pins $pin $net_name
  }
  lappend patched_cells [list $name $master $new_pins $options]
}
set eco_cells $patched_cells
report_line "taps           [llength $tapped] nets wired on $frozen_layers tapped at a buffered copy"
foreach line $tapped {
  report_line "  $line"
}
set frozen_cut {}
foreach entry $eco_cut {
  if {[on_frozen_layers [$block findNet [lindex $entry 0]]]} {
    lappend frozen_cut [lindex $entry 0]
  }
}
if {[llength $frozen_cut]} {
  report_line "cut nets on $frozen_layers, which the reroute changes: $frozen_cut"
}

# The cells that the patch replaces stay where they are, wired as before
# but unloaded. Removed, they would count against the frozen placement, and
# every net that feeds them would be rerouted.
report_line "dead cells     [llength $eco_dead] left in place, unloaded"

# cut nets off their old drivers
foreach entry $eco_cut {
  lassign $entry net_name driver pin
  set inst [$block findInst $driver]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    utl::error FLW 93 "$driver/$pin does not drive $net_name as the patch expects"
  }
  touch [$iterm getNet]
  $iterm disconnect
}

# free spares by master: a spare is free while its output is open
set free_spares [dict create]
set spare_total 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ni $spare_masters} continue
  incr spare_total
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
if {$spare_total == 0} {
  report_line "spares         none in the base, so every patch cell is a new cell"
}

# Each patch cell aims for the middle of what it joins: the driver of a net
# that it reads, the loads of a net that it drives, and the other patch cells
# on its own nets, found by a few rounds of averaging.
proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_anchor {net output} {
  set points {}
  foreach iterm [$net getITerms] {
    if {$output != [$iterm isOutputSignal]} {
      lappend points [iterm_center $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {($output && [$bterm getIoType] eq "OUTPUT") || (!$output && [$bterm getIoType] eq "INPUT")} {
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}
proc average {points} {
  if {![llength $points]} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

set anchors [dict create]
set cell_nets [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins options
  set master_object [[ord::get_db] findMaster $master]
  set points {}
  foreach {pin net_name} $pins {
    dict lappend cell_nets $net_name $name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set output [expr {[[$master_object findMTerm $pin] getIoType] eq "OUTPUT"}]
    set point [average [net_anchor $net $output]]
    if {[llength $point]} {
      lappend points $point
    }
  }
  dict set anchors $name $points
}
set targets [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach cell $eco_cells {
    lassign $cell name master pins options
    set points [dict get $anchors $name]
    foreach {pin net_name} $pins {
      foreach other [dict get $cell_nets $net_name] {
        if {$other ne $name && [dict exists $targets $other]} {
          lappend points [dict get $targets $other]
        }
      }
    }
    if {[llength $points]} {
      dict set targets $name [average $points]
    }
  }
}

# Spares first, the nearest free one of a master that does the cell's
# function, if it lies within reach; a new cell otherwise. The reach keeps
# the bypass loop's wires short: at 30 um the routed patch missed setup at
# SS by 174 ps, with spares up to 27 um from their places.
set spare_reach [ord::microns_to_dbu 10.0]
set used_spares {}
set new_cells {}
set patch_insts {}
foreach cell $eco_cells {
  lassign $cell name master pins options
  if {![dict exists $targets $name]} {
    utl::error FLW 94 "patch cell $name joins nothing in the base"
  }
  lassign [dict get $targets $name] x y
  set best {}
  set best_distance $spare_reach
  foreach option $options {
    lassign $option spare_master mapping
    if {![dict exists $free_spares $spare_master]} continue
    foreach spare [dict get $free_spares $spare_master] {
      set box [$spare getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance <= $best_distance} {
        set best [list $spare $spare_master $mapping]
        set best_distance $distance
      }
    }
  }
  if {[llength $best]} {
    lassign $best inst spare_master mapping
    dict set free_spares $spare_master [lsearch -all -inline -not -exact [dict get $free_spares $spare_master] $inst]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      touch [$iterm getNet]
      $iterm disconnect
    }
    lappend used_spares "[$inst getName] ($name, [format %.1f [ord::dbu_to_microns $best_distance]] um)"
    lappend patch_insts $inst
  } else {
    set master_object [[ord::get_db] findMaster $master]
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 95 "a cell named $name is already in the base"
    }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setLocation [expr {$x - [$master_object getWidth] / 2}] [expr {$y - [$master_object getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set mapping {}
    foreach {pin net_name} $pins {
      lappend mapping $pin $pin
    }
    lappend new_cells $name
    lappend patch_insts $inst
  }
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_net_* $net_name]} {
        utl::error FLW 97 "the patch names net $net_name, which the base does not have"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm [dict get $mapping $pin]] connect $net
    touch $net
  }
}
report_line "spares used    [llength $used_spares] of $spare_total"
foreach line $used_spares {
  report_line "  $line"
}
report_line "new cells      [llength $new_cells]"

# New cells are legalized with every other cell held where it is.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_cells || [$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
global_connect
check_placement -verbose -report_file_name $reports/check_placement_eco.rpt

# The count stops the stage before routing when the ECO is too large.
set changes [placement_changes $snapshot]
set eco_count [check_eco_cells $changes]
report_line "eco cells      [llength [dict get $changes added]] added, [llength [dict get $changes moved]] moved, $eco_count counted (limit $eco_cell_limit); [llength [dict get $changes removed]] removed, [llength [dict get $changes resized]] resized"

# The router keeps the wires of nets that it was not given to route, and a
# wire on M1 or M2 over a patch cell can cover a pin that it then cannot
# reach. Such nets are routed again too, if they have no wires on M5, V5
# and M6 and no rule.
set bin [ord::microns_to_dbu 5.0]
set bins [dict create]
foreach inst $patch_insts {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getNonDefaultRule] ne "NULL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  set found 0
  while {!$found && [$paths getNextPath $path]} {
    while {!$found && [$paths getNextShape $shape]} {
      set object [odb::dbWirePathShape_shape_get $shape]
      if {[$object isVia]} continue
      if {[[$object getTechLayer] getName] ni {M1 M2}} continue
      set box [$object getBox]
      foreach x [lsort -unique [list [expr {[$box xMin] / $bin}] [expr {[$box xMax] / $bin}]]] {
        foreach y [lsort -unique [list [expr {[$box yMin] / $bin}] [expr {[$box yMax] / $bin}]]] {
          if {![dict exists $bins "$x $y"]} continue
          foreach cell [dict get $bins "$x $y"] {
            lassign $cell x_min y_min x_max y_max
            if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
              set found 1
            }
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  if {$found && ![on_frozen_layers $net]} {
    lappend crossing [$net getName]
    touch $net
  }
}
report_line "crossing nets  [llength $crossing] wired over patch cells on M1 and M2, routed again"

# Nets left without pins go and the others lose their wires, but a net
# keeps its paths on M5 and M6 and its vias up to them, to be put back after
# the route. Its vias down to M4 are where the route must reach it.
set kept [dict create]
set landings {}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    if {[on_frozen_layers $net]} {
      set paths {}
      foreach op [wire_ops [$net getWire]] {
        if {[lindex $op 0] in {path junction}} {
          lappend paths [list $op]
        } else {
          lset paths end [linsert [lindex $paths end] end $op]
        }
      }
      foreach path $paths {
        set layer [lindex $path 0 1]
        set vias [lmap op $path {
          if {[lindex $op 0] ne "tech_via"} continue
          lindex $op 2
        }]
        if {$layer ni {M5 M6} && ![llength [lsearch -all -inline -regexp $vias {^VIA(45|56)}]]} continue
        if {[lindex $path 0 0] eq "junction" || [lsearch -index 0 $path via] >= 0} {
          utl::error FLW 114 "net $net_name has a junction or a generated via on $frozen_layers"
        }
        dict lappend kept $net_name {*}$path
        foreach op $path {
          if {[lindex $op 0] eq "point"} {
            set point [lrange $op 2 3]
          } elseif {[lindex $op 0] eq "tech_via" && [string match VIA45* [lindex $op 2]]} {
            foreach box [[$tech findVia [lindex $op 2]] getBoxes] {
              if {[[$box getTechLayer] getName] eq "M4"} {
                lassign $point x y
                lappend landings [list $net_name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
              }
            }
          }
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
report_line "nets rerouted  $rerouted, [dict size $kept] of them keep their wires on $frozen_layers ([llength $landings] vias to M4)"

# Detailed route on M2 to M4 in a session of its own on the DEF
# (flow/eco_route.tcl), where only the port nets are held as special wiring.
# In this session the router ripped up neighbours on M5 and M6 too, clock
# nets among them, which sign-off holds as the base has them.
set route_dir $build/eco_route
file mkdir $route_dir $build/logs
write_def $route_dir/patched.def
set eco_nets [lmap net_name [dict keys $touched] {
  if {[$block findNet $net_name] eq "NULL"} continue
  set net_name
}]
set stream [open $route_dir/nets.tcl w]
puts $stream [list set eco_nets $eco_nets]
puts $stream "set eco_landings {"
foreach landing $landings {
  puts $stream "  [list $landing]"
}
puts $stream "}"
close $stream
file delete -force $reports/eco_route_drc.rpt
set route_start [clock seconds]
if {[catch {exec $::env(OPENROAD) -no_init -exit flow/eco_route.tcl >& $build/logs/eco_route.log} message]} {
  utl::error FLW 98 "the ECO route failed, see $build/logs/eco_route.log: $message"
}

# The wires of the rerouted nets, with the kept paths of those that had
# any, and of every other net whose wires the route changed, are written
# into this database.
set ripped {}
set ripped_frozen {}
source $route_dir/wires.tcl
foreach entry $eco_wires {
  lassign $entry net_name ops
  set net [$block findNet $net_name]
  if {![dict exists $touched $net_name]} {
    lappend ripped $net_name
    if {[on_frozen_layers $net]} {
      lappend ripped_frozen $net_name
    }
  }
  if {[dict exists $kept $net_name]} {
    lappend ops {*}[dict get $kept $net_name]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $ops]} {
    encode_wire $net $ops
  }
}
# A landing that the route reached with a via from M3 and at most a stub of
# M4 falls short of M4's minimum area, which sign-off marked (Min_Area): the
# M4 metal joined to the landing, along its track, is measured from the
# net's wire, and a landing short of the area gets a strip of M4 as long as
# the area needs, centred on that metal.
set m4 [$tech findLayer M4]
set width [$m4 getWidth]
set units [$tech getDbUnitsPerMicron]
set strip_half [expr {int(ceil([$m4 getArea] * $units * $units / $width / 2.0)) + 2}]
set strips 0
foreach landing $landings {
  lassign $landing net_name low y_min high y_max
  set y [expr {($y_min + $y_max) / 2}]
  set net [$block findNet $net_name]
  set pieces {}
  set layer ""
  set previous {}
  foreach op [wire_ops [$net getWire]] {
    switch -- [lindex $op 0] {
      path - junction {
        set layer [lindex $op [expr {[lindex $op 0] eq "path" ? 1 : 2}]]
        set previous {}
      }
      point {
        set extension [expr {[llength $op] == 5 ? [lindex $op 4] : $width / 2}]
        set current [list [lindex $op 2] [lindex $op 3] $extension]
        if {$layer eq "M4" && [llength $previous] && [lindex $previous 1] == $y && [lindex $current 1] == $y} {
          lassign $previous x0 y0 e0
          lassign $current x1 y1 e1
          if {$x0 <= $x1} {
            lappend pieces [list [expr {$x0 - $e0}] [expr {$x1 + $e1}]]
          } else {
            lappend pieces [list [expr {$x1 - $e1}] [expr {$x0 + $e0}]]
          }
        }
        set previous $current
      }
      tech_via {
        set via [$tech findVia [lindex $op 2]]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {[llength $previous] && [lindex $previous 1] == $y && "M4" in [list $bottom $top]} {
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "M4"} {
              lappend pieces [list [expr {[lindex $previous 0] + [$box xMin]}] [expr {[lindex $previous 0] + [$box xMax]}]]
            }
          }
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      via {
        set layer ""
        set previous {}
      }
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$piece_high >= $low && $piece_low <= $high && ($piece_low < $low || $piece_high > $high)} {
        set low [expr {min($low, $piece_low)}]
        set high [expr {max($high, $piece_high)}]
        set grown 1
      }
    }
  }
  if {($high - $low) * $width >= [$m4 getArea] * $units * $units} continue
  set x [expr {($low + $high) / 2}]
  set ops [wire_ops [$net getWire]]
  lappend ops [list path M4 ROUTED] [list point 0 $x $y] \
    [list rect [expr {-$strip_half}] [expr {$y_min - $y}] $strip_half [expr {$y_max - $y}]]
  odb::dbWire_destroy [$net getWire]
  encode_wire $net $ops
  puts "landing of $net_name at $x $y: M4 of [expr {$high - $low}] nm along the track, strip added"
  incr strips
}
report_line "landings      [llength $landings] on M4, $strips of them short of M4's minimum area and given a strip"

report_line "ripped up      [llength $ripped] other nets routed again by the router: [lrange $ripped 0 19]"
if {[llength $ripped_frozen]} {
  utl::error FLW 116 "the ECO route changed nets wired on $frozen_layers in the base: $ripped_frozen"
}
set frozen_wired {}
foreach net_name [concat [dict keys $touched] $ripped] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [on_frozen_layers $net]} {
    lappend frozen_wired $net_name
  }
}
report_line "frozen layers  [llength $frozen_wired] rerouted nets wired on $frozen_layers, [dict size $kept] of them as in the base"
set new_wired [lmap net_name $frozen_wired {
  if {[dict exists $kept $net_name]} continue
  set net_name
}]
if {[llength $new_wired]} {
  utl::error FLW 115 "the ECO route wired nets on $frozen_layers: $new_wired"
}
set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set drc [open $reports/eco_route_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
report_line "detailed route $violations violations, $unrouted unrouted nets, $antenna_nets antenna nets, [expr {[clock seconds] - $route_start}] s"
if {$unrouted} {
  utl::error FLW 96 "$unrouted nets have no wires after the ECO route"
}
check_supply_connections
if {$violations} {
  utl::error FLW 99 "the ECO route leaves $violations violations, see $reports/eco_route_drc.rpt"
}
save_stage 5_3_eco_route

# Paths through the patch on its own extracted parasitics, which the timing
# session reads. Extraction drops the router's patches from the database in
# memory, so it follows the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_route.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/5_3_eco_route.spef
}
report_paths_through routed [patch_cells] $reports/eco_paths_routed.txt
foreach corner $flow_corners {
  lassign [dict get $base_slack $corner] setup hold
  report_line [format "%-14s setup %.1f ps (base %.1f), hold %.1f ps (base %.1f)" \
    $corner [corner_slack $corner max] $setup [corner_slack $corner min] $hold]
}
