# A net's wire op by op, as the router wrote it: paths, junctions, points
# with their junction ids, vias and patches. A rule follows its path. The
# decoder gives a patch's offsets only by reference, so they are read from
# the wire's operands after the patch's own.
proc wire_ops {wire} {
  set ops {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    set id [$decoder getJunctionId]
    switch -- $op \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } $::odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_RULE {
        lset ops end [linsert [lindex $ops end] end [[[$decoder getRule] getNonDefaultRule] getName]]
      } $::odb::dbWireDecoder_POINT {
        lappend ops [list point $id {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point $id {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via $id [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_VIA {
        lappend ops [list via $id [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      } default {
        utl::error FLW 111 "net [[$wire getNet] getName] has wire opcode $op, which the ECO does not carry"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

# the ops back into a new wire of the net, junctions mapped to the new ids
proc encode_wire {net ops} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach op $ops {
    switch -- [lindex $op 0] {
      path - junction {
        if {[lindex $op 0] eq "path"} {
          lassign $op kind layer_name type rule
          set start [$tech findLayer $layer_name]
        } else {
          lassign $op kind junction layer_name type rule
          set start [dict get $ids $junction]
        }
        if {$rule eq ""} {
          $encoder newPath $start $type
        } else {
          set ndr [$block findNonDefaultRule $rule]
          if {$ndr eq "NULL"} {
            set ndr [$tech findNonDefaultRule $rule]
          }
          $encoder newPath $start $type [$ndr getLayerRule [$tech findLayer $layer_name]]
        }
      }
      point {
        if {[llength $op] == 5} {
          lassign $op kind id x y extension
          dict set ids $id [$encoder addPoint $x $y $extension]
        } else {
          lassign $op kind id x y
          dict set ids $id [$encoder addPoint $x $y]
        }
      }
      tech_via {
        lassign $op kind id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      via {
        lassign $op kind id name
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          utl::error FLW 112 "net [$net getName] uses via $name, which the database does not have"
        }
        dict set ids $id [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 4]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
