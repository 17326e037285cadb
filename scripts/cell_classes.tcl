# usage: BUILD=build LEVELS="rfc_coder rfc_frontend rfc_top" OUT=build/cell_classes \
#   openroad -no_init -exit scripts/cell_classes.tcl
# Each level's final database against its synthesized netlist, one class per
# instance. The placed total must match the final stage's own count.
set build $::env(BUILD)
set out $::env(OUT)
file mkdir $out

set class_names {
  logic "functional logic"
  register "registers and clock gates"
  clock_tree "clock-tree buffers and inverters"
  repair_buffer "setup, slew and fanout buffers"
  hold "hold buffers"
  resized "resized or threshold-swapped logic"
  tie "tie cells"
  spare "spares"
}
set class_columns {
  logic logic register registers clock_tree clock repair_buffer repair hold hold resized resized tie tie spare spare
}
set repair_classes {repair_buffer hold resized}

# names that the flow gives the cells that it adds
set clock_tree_names {
  {^clkbuf_} {^clkload} {^delaybuf_}
  {_clock_buffer\d*$} {_clock_delay\d+$} {_port_delay\d+$}
  {^coder\d+_receive_(clock|delay)\d*$} {^clock_leaf_\d+$}
}
set repair_names {
  {^(place|rebuffer|split|gain|wire|load_slew|max_cap|max_length|fanout|input|output)\d+$}
  {^(scan_en|test_mode)_buffer\d*$}
}
set hold_names {{^hold}}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# cell function without drive and threshold (AO21x2_ASAP7_75t_SL is AO21)
proc cell_function {master_name} {
  if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> function]} {
    return $function
  }
  return $master_name
}

proc is_buffer {master_name} {
  regexp {^(BUF|INV|CKINV|HB)} $master_name
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc instance_class {inst synthesized} {
  global clock_tree_names repair_names hold_names
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]

  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    return tap
  }
  if {[string match DECAP* $master_name]} {
    return decap
  }
  if {[$master isFiller] || [string match FILLER* $master_name]} {
    return fill
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $master_name]} {
    return tie
  }
  # scan replacement keeps a register's name and changes its master
  if {[$master isSequential]} {
    if {![dict exists $synthesized $name]} {
      utl::error FLW 140 "register $name ($master_name) is not in the synthesized netlist"
    }
    return register
  }

  # the flow's own buffers
  foreach {class patterns} [list hold $hold_names clock_tree $clock_tree_names repair_buffer $repair_names] {
    if {![matches_any $patterns $name]} continue
    if {![is_buffer $master_name]} {
      utl::error FLW 141 "$name is named as a flow buffer but is a $master_name"
    }
    # the tree builder's wire repair on clock nets uses the resizer's names
    if {$class eq "repair_buffer" && [drives_clock $inst]} {
      return clock_tree
    }
    return $class
  }

  if {![dict exists $synthesized $name]} {
    utl::error FLW 142 "no class for $name ($master_name): not in the synthesized netlist, and no flow name"
  }
  set synthesized_master [dict get $synthesized $name]
  if {$synthesized_master eq $master_name} {
    return logic
  }
  if {[cell_function $synthesized_master] ne [cell_function $master_name]} {
    utl::error FLW 143 "no class for $name: synthesized as $synthesized_master, placed as $master_name"
  }
  return resized
}

# A named cell belongs to the first hierarchy level of its name, without
# indices. Synthesis leaves its gates unnamed (_123_), so they and the cells
# that the flow added take the unit of the cells that they drive, when those
# all lie in one.
proc load_unit {inst} {
  global synthesized units
  set name [$inst getName]
  if {[dict exists $units $name]} {
    return [dict get $units $name]
  }
  set plain [string map {\\ {}} $name]
  set parts [split $plain .]
  if {[[$inst getMaster] isBlock] ||
      ([dict exists $synthesized $plain] && ![regexp {^_\d+_$} $plain])} {
    set unit [expr {[llength $parts] > 1 || [[$inst getMaster] isBlock] ? [lindex $parts 0] : "(top level)"}]
    regsub -all {\[\d+\]} $unit {} unit
  } else {
    dict set units $name "(top level)"
    set found {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        lappend found "(top level)"
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found [load_unit [$load getInst]]
        }
      }
    }
    set found [lsort -unique $found]
    set unit [expr {[llength $found] == 1 ? [lindex $found 0] : "(top level)"}]
  }
  dict set units $name $unit
  return $unit
}

proc count_level {level} {
  global build synthesized units
  set path $build/$level/6_final.odb
  set netlist $build/$level/1_synth.v
  set report $build/$level/reports/6_final.txt
  foreach file [list $path $netlist $report] {
    if {![file exists $file]} {
      utl::error FLW 144 "$level has no $file"
    }
  }

  # synthesized cells by name
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set synthesized [dict create]
  foreach {line master name} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+) +(\S+) +\($} $text] {
    dict set synthesized [string trimleft $name \\] $master
  }
  unset text

  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set dbu [[$database getTech] getDbUnitsPerMicron]
  set counts [dict create]
  set areas [dict create]
  set macros [dict create]
  set by_unit [dict create]
  set units [dict create]
  foreach inst [$block getInsts] {
    set class [instance_class $inst $synthesized]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $class
    dict set areas $class [expr {[area_of $areas $class] + $area}]
    if {$class eq "macro"} {
      dict incr macros [$master getName]
    } elseif {$class ni {tap fill decap}} {
      dict incr by_unit [list [load_unit $inst] $class]
    }
  }
  odb::dbDatabase_destroy $database

  # the final stage's own count and area of the same database
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp -line {^cells\s+(\d+)} $text -> report_cells] ||
      ![regexp -line {^cell area\s+([\d.]+) um2} $text -> report_area]} {
    utl::error FLW 145 "$report has no cells or cell area line"
  }
  return [dict create counts $counts areas $areas macros $macros by_unit $by_unit \
    report_cells $report_cells report_area $report_area]
}

proc count_of {counts class} {
  expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}
}

proc area_of {areas class} {
  expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}
}

# table rows: the classes, the repair group and the placed total
set rows {logic register clock_tree repair_buffer hold resized repair tie spare placed}
proc row_label {row} {
  global class_names repair_classes
  switch $row {
    repair { return "repair, all" }
    placed { return "placed total" }
  }
  set label [dict get $class_names $row]
  expr {$row in $repair_classes ? "repair: $label" : $label}
}

proc row_figures {result row} {
  global class_names repair_classes
  switch $row {
    repair { set members $repair_classes }
    placed { set members [dict keys $class_names] }
    default { set members [list $row] }
  }
  set count 0
  set area 0.0
  foreach class $members {
    incr count [count_of [dict get $result counts] $class]
    set area [expr {$area + [area_of [dict get $result areas] $class]}]
  }
  return [list $count $area]
}

proc group {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc write_table {name lines} {
  global out
  set stream [open $out/$name.txt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  puts ""
}

# level table
proc write_level {level result} {
  global rows class_columns
  set lines [list "cells of $level by class (generated by scripts/cell_classes.tcl)" ""]
  lappend lines [format "%-44s %8s %12s" class cells "area (um2)"]
  foreach row $rows {
    lassign [row_figures $result $row] count area
    lappend lines [format "%-44s %8s %12.1f" [row_label $row] [group $count] $area]
  }
  lappend lines ""
  foreach {class label} {tap taps fill fill decap decap macro macros} {
    lappend lines [format "%-44s %8s %12.1f" "$label (apart)" [group [count_of [dict get $result counts] $class]] \
      [area_of [dict get $result areas] $class]]
  }
  dict for {master count} [dict get $result macros] {
    lappend lines [format "  %-42s %8d" $master $count]
  }

  # by unit
  set by_unit [dict get $result by_unit]
  lappend lines "" "placed cells by unit (flow cells and unnamed gates by the unit that they drive)"
  set header [format "%-24s" unit]
  foreach column [dict values $class_columns] {
    append header [format " %9s" $column]
  }
  lappend lines "$header [format %9s total]"
  foreach unit [lsort -unique [lmap key [dict keys $by_unit] {lindex $key 0}]] {
    set line [format "%-24s" $unit]
    set total 0
    foreach class [dict keys $class_columns] {
      set count [count_of $by_unit [list $unit $class]]
      incr total $count
      append line [format " %9d" $count]
    }
    lappend lines "$line [format %9d $total]"
  }
  write_table $level $lines
}

set results [dict create]
foreach level $::env(LEVELS) {
  set result [count_level $level]
  lassign [row_figures $result placed] placed placed_area
  if {$placed != [dict get $result report_cells] || abs($placed_area - [dict get $result report_area]) > 0.1} {
    utl::error FLW 146 [format "%s: %d placed cells, %.1f um2, where its final stage reports %d, %.1f um2" \
      $level $placed $placed_area [dict get $result report_cells] [dict get $result report_area]]
  }
  write_level $level $result
  dict set results $level $result
}

# The whole design counts each partition as often as the top holds it.
if {[dict exists $results rfc_top]} {
  set copies [dict create rfc_top 1]
  dict for {master count} [dict get $results rfc_top macros] {
    if {[dict exists $results $master]} {
      dict set copies $master $count
    } elseif {[string match rfc_* $master]} {
      utl::error FLW 147 "rfc_top holds $count of $master, whose database was not counted"
    }
  }
  set levels [lsort [dict keys $copies]]
  set lines [list "cells of the whole design by class, per copy of each level (generated by scripts/cell_classes.tcl)" ""]
  set header [format "%-44s" class]
  foreach level $levels {
    append header [format " %15s" "$level x[dict get $copies $level]"]
  }
  lappend lines "$header [format {%10s %12s} design {area (um2)}]"
  foreach row $rows {
    set line [format "%-44s" [row_label $row]]
    set total 0
    set total_area 0.0
    foreach level $levels {
      lassign [row_figures [dict get $results $level] $row] count area
      set number [dict get $copies $level]
      incr total [expr {$number * $count}]
      set total_area [expr {$total_area + $number * $area}]
      append line [format " %15s" [group $count]]
    }
    lappend lines "$line [format {%10s %12.1f} [group $total] $total_area]"
  }
  write_table design $lines
}
