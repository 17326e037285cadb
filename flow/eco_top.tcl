source flow/util.tcl
source flow/eco_wires.tcl

# The ECO top is the routed base top with its four coder copies bound to the
# master of the ECO coder's abstract. It is built from the base database
# rather than from its DEF, because the DEF drops the database's properties
# (bus order among them), the partitions' clock pin use and the order of the
# nets, which orders the netlist's wire declarations.
read_db $::env(TOP_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set base_master [$db findMaster rfc_coder]
if {$base_master eq "NULL" || ![$base_master isBlock]} {
  utl::error FLW 130 "$::env(TOP_DB) holds no partition master rfc_coder"
}
set coders [lmap inst [$block getInsts] {
  if {[$inst getMaster] ne $base_master} continue
  set inst
}]
if {[llength $coders] != 4} {
  utl::error FLW 131 "$::env(TOP_DB) has [llength $coders] instances of rfc_coder, not 4"
}

# The base database already has a library named rfc_coder, which read_lef
# would only warn about and skip, so the abstract gets a library of its own.
ord::read_lef_cmd $::env(ECO_LEF) rfc_coder_eco "" 0 1
set eco_master [[$db findLib rfc_coder_eco] findMaster rfc_coder]
if {$eco_master eq "NULL"} {
  utl::error FLW 132 "$::env(ECO_LEF) has no macro rfc_coder"
}

# the floorplan's pin use, which the abstract does not carry (clk_core is CLOCK)
foreach term [$base_master getMTerms] {
  [$eco_master findMTerm [$term getName]] setSigType [$term getSigType]
}

foreach inst $coders {
  if {![$inst swapMaster $eco_master]} {
    utl::error FLW 133 "[$inst getName] cannot take the ECO coder's master"
  }
}
odb::dbLib_destroy [$base_master getLib]
puts "[join [lmap inst $coders {$inst getName}] {, }] bound to rfc_coder of $::env(ECO_LEF)"

proc box_text {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# One text for each object of the block, by kind and name, where any change
# of name, place, connection or shape changes the text.
proc describe {block} {
  set die [box_text [$block getDieArea]]
  set core [box_text [$block getCoreArea]]
  set outline [dict create die $die core $core]
  foreach row [$block getRows] {
    dict set outline "row [$row getName]" [list [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
  foreach grid [$block getTrackGrids] {
    dict set outline "tracks [[$grid getTechLayer] getName]" [list [$grid getGridX] [$grid getGridY]]
  }
  set index 0
  foreach blockage [$block getBlockages] {
    dict set outline "blockage [incr index]" [list {*}[box_text [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]]
  }
  set index 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set outline "obstruction [incr index]" [list [[$box getTechLayer] getName] {*}[box_text $box]]
  }
  set index 0
  foreach fill [$block getFills] {
    set rect [odb::Rect]
    $fill getRect $rect
    dict set outline "fill [incr index]" [list [[$fill getTechLayer] getName] {*}[box_text $rect]]
  }
  foreach rule [$block getNonDefaultRules] {
    dict set outline "rule [$rule getName]" [lmap layer [[$block getTech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      list [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]
    }]
  }
  foreach via [$block getVias] {
    dict set outline "via [$via getName]" [lsort [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] {*}[box_text $box]
    }]]
  }

  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }

  set pins [dict create]
  foreach term [$block getBTerms] {
    set net [$term getNet]
    set shapes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$pin getPlacementStatus] [[$box getTechLayer] getName] {*}[box_text $box]]
      }
    }
    dict set pins [$term getName] [list [expr {$net eq "NULL" ? "-" : [$net getName]}] \
      [$term getSigType] [$term getIoType] [lsort $shapes]]
  }

  set nets [dict create]
  set signal_wires [dict create]
  set special_wires [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    set connections [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    foreach term [$net getBTerms] {
      lappend connections [list port [$term getName]]
    }
    dict set nets $name [list [$net getSigType] [$net getWireType] [$net isSpecial] \
      [expr {$rule eq "NULL" ? "-" : [$rule getName]}] {*}[lsort $connections]]

    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signal_wires $name [wire_ops $wire]
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          set shape [list via $via {*}[$box getViaXY]]
        } else {
          set shape [list [[$box getTechLayer] getName] {*}[box_text $box]]
        }
        lappend shapes [list [$swire getWireType] [$box getWireShapeType] {*}$shape]
      }
    }
    if {[llength $shapes]} {
      dict set special_wires $name [lsort $shapes]
    }
  }
  return [dict create outline $outline instance $instances pin $pins net $nets \
    "signal wire" $signal_wires "special wire" $special_wires]
}

# Each difference is printed up to a bound, and every one is counted. Of a
# long text, such as a wire or a supply net, only the first element that
# differs is shown.
set shown_limit 40
proc compare_kind {kind base eco} {
  global shown_limit differences
  foreach name [lsort [dict keys [dict merge $base $eco]]] {
    set in_base [dict exists $base $name]
    set in_eco [dict exists $eco $name]
    if {$in_base && $in_eco} {
      set base_text [dict get $base $name]
      set eco_text [dict get $eco $name]
      if {$base_text eq $eco_text} continue
      if {[string length $base_text] > 200 || [string length $eco_text] > 200} {
        set index 0
        while {$index < [llength $base_text] && [lindex $base_text $index] eq [lindex $eco_text $index]} {
          incr index
        }
        set line "$kind of $name, element $index of [llength $base_text]: base {[lindex $base_text $index]}, ECO {[lindex $eco_text $index]}"
      } else {
        set line "$kind $name: base {$base_text}, ECO {$eco_text}"
      }
    } elseif {$in_base} {
      set line "$kind $name: only in the base"
    } else {
      set line "$kind $name: only in the ECO top"
    }
    if {[incr differences] <= $shown_limit} {
      puts "differs: $line"
    }
  }
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base_text [describe [[$base_db getChip] getBlock]]
set eco_text [describe $block]
set differences 0
set counts {}
dict for {kind objects} $base_text {
  compare_kind $kind $objects [dict get $eco_text $kind]
  if {[string match "* wire" $kind]} {
    set elements [tcl::mathop::+ 0 {*}[lmap text [dict values $objects] {llength $text}]]
    lappend counts "$kind [dict size $objects] nets ($elements elements)"
  } else {
    lappend counts "$kind [dict size $objects]"
  }
}
if {$differences} {
  utl::error FLW 134 "the ECO top differs from $::env(BASE_DB) in $differences objects ([expr {min($differences, $shown_limit)}] shown)"
}
puts "the ECO top equals $::env(BASE_DB) but for the coder master: [join $counts {, }]"

save_stage 6_final
write_verilog $build/6_final.v
