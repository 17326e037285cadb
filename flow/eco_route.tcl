source flow/util.tcl
source flow/eco_wires.tcl

# The patched coder from its DEF. The router crashes on nets made special in
# a session that read the database instead.
set route_dir $build/eco_route
read_physical_views
read_def $route_dir/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# eco_nets and eco_landings {net xMin yMin xMax yMax}, from flow/eco_layout.tcl
source $route_dir/nets.tcl
set routed [dict create]
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    utl::error FLW 110 "net $name is not an unrouted net of the patched DEF"
  }
  dict set routed $name 1
}

# A rerouted net keeps its base wires on M5, V5 and M6, which flow/eco_layout.tcl
# puts back after the route. Here each of their vias down to M4 becomes a pin
# of the net on its M4 enclosure, so that the route reaches it.
foreach landing $eco_landings {
  lassign $landing name x_min y_min x_max y_max
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net "eco_landing_[llength [$block getBTerms]]"]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer M4] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
}

# The port nets are held as special nets, their wires on every layer as
# special wires, which the router treats as fixed. Their pins lie on M5 and
# M6, above the route's layers, where the router stops on a regular net
# that already has wires (DRT-0415). Every other net stays regular, so that
# the router checks the route against it in full. Held as special wiring,
# the base's wires below M5 were not checked for corner spacing against the
# route, which sign-off then found.
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
proc wire_shapes {wire} {
  global path shape
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set object [odb::dbWirePathShape_shape_get $shape]
      if {[$object isVia]} {
        set point [odb::dbWirePathShape_point_get $shape]
        set via [$object getTechVia]
        if {$via eq "NULL"} {
          set via [$object getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        set box [$object getBox]
        lappend shapes [list [$object getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $shapes
}

# The clock nets' rule of double spacing is taken off, since a new router
# session reads the base's clock wires as spacing markers against the rails.
set held 0
set regular [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [wire_shapes $wire]
  if {![llength [$net getBTerms]]} {
    dict set regular [$net getName] [lsort $shapes]
    $net setNonDefaultRule NULL
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $item 1] [lindex $item 2] [lindex $item 3] NONE
    } else {
      odb::dbSBox_create $swire {*}$item NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held port nets special, [dict size $regular] regular with wires, [dict size $routed] to route"

# The rerouted nets stay on M2 to M4, with guides of their own around the
# macros, which block M4. The coder's ports on M5 and M6 belong to held
# nets, so no routed net needs those layers. Nets that keep their wires get
# no guides, and the router did not route them again.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -allow_congestion -congestion_report_file $reports/eco_route_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -output_maze $route_dir/eco_route_maze.log -verbose 1

# regular nets whose shapes the route changed, carried back with the others
foreach name [dict keys $regular] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && [lsort [wire_shapes $wire]] eq [dict get $regular $name]} continue
  lappend eco_nets $name
}

# the routed nets' wires, op by op, for flow/eco_layout.tcl, which checks
# that every net with two pins or more has some
set stream [open $route_dir/wires.tcl w]
puts $stream "set eco_wires {"
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  set ops {}
  if {$wire ne "NULL"} {
    set ops [wire_ops $wire]
  }
  puts $stream "  [list [list $name $ops]]"
}
puts $stream "}"
close $stream
