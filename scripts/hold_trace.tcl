# usage: DB=build/LEVEL/6_final.odb openroad -no_init -exit scripts/hold_trace.tcl
# Traces each hold buffer (instances named hold*) downstream through other
# hold buffers to the pins that it delays, and counts the buffers by the
# class of those loads (macro input by macro and pin group, register pin by
# pin, logic ahead of a register) and by the driver of the chain. Loads in
# logic are followed through combinational cells to the endpoints that they
# feed, and the chain's driver back through buffers and inverters to the
# launch.
read_db $::env(DB)
set block [ord::get_db_block]
set cone_limit 2000

proc is_hold {inst} { string match hold* [$inst getName] }

proc is_register {master} { regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName] }

# the class of a load pin that is not a hold buffer's input, empty for logic
proc endpoint_class {iterm} {
  global endpoint_pins
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {_?\d+$|\[\d+\]$} $pin {} group
    set kind [expr {[string match rfc_* [$master getName]] ? "partition" : "macro"}]
    set class "$kind [string map {\\ {}} [$inst getName]] $group"
  } elseif {[is_register $master]} {
    set class "register $pin"
  } elseif {[string match ICG* [$master getName]]} {
    set class "clock gate $pin"
  } else {
    return ""
  }
  dict set endpoint_pins $class "[$inst getName]/$pin" 1
  return $class
}

# launch class of a net, and the port or partition pin group for those
proc launch_class {net} {
  set boundary "input port or partition output"
  foreach bterm [$net getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} group
    return [list $boundary "port $group"]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [string match rfc_* [$master getName]]} {
      regsub {_?\d+$|\[\d+\]$} [[$iterm getMTerm] getName] {} group
      return [list $boundary "[$inst getName] $group"]
    }
    if {[$master isBlock]} { return [list "macro output"] }
    if {[is_register $master]} { return [list "register Q"] }
    return [list logic]
  }
  return [list undriven]
}

# loads below a hold buffer, through further hold buffers, and the cells of
# logic among them
proc loads_below {inst} {
  set classes {}
  set logic {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { lappend classes "output port" }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set loadinst [$load getInst]
        if {[is_hold $loadinst]} {
          lappend queue $loadinst
          continue
        }
        set class [endpoint_class $load]
        if {$class eq ""} {
          lappend classes logic
          lappend logic $loadinst
        } else {
          lappend classes $class
        }
      }
    }
  }
  return [list [lsort -unique $classes] $logic]
}

# endpoints of the combinational cone below some cells of logic
proc cone_endpoints {start} {
  global cone_limit
  set endpoints {}
  set visited [dict create]
  set queue $start
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $visited $current]} continue
    if {[dict size $visited] >= $cone_limit} {
      lappend endpoints "cone over $cone_limit cells"
      break
    }
    dict set visited $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { lappend endpoints "output port" }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set class [endpoint_class $load]
        if {$class eq ""} {
          lappend queue [$load getInst]
        } else {
          lappend endpoints $class
        }
      }
    }
  }
  return [lsort -unique $endpoints]
}

# partition pins are named by their group in the endpoint table alone
proc endpoint_key {classes} {
  join [lsort -unique [lmap class $classes {regsub {^partition .*} $class "partition input"}]] ", "
}

set by_master [dict create]
set by_load [dict create]
set by_launch [dict create]
set by_group [dict create]
set by_endpoint [dict create]
set by_path [dict create]
set endpoint_pins [dict create]
set total 0
set traced 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  dict incr by_master [[$inst getMaster] getName]
  lassign [loads_below $inst] classes logic
  set macro [lsearch -inline -regexp $classes {^(macro|partition) }]
  if {$macro ne ""} {
    set key $macro
  } elseif {[llength $classes] == 1} {
    set key [lindex $classes 0]
  } else {
    set key "several: [join $classes {, }]"
  }
  dict incr by_load $key

  # endpoints, with the logic loads traced through their cone
  set endpoints [lsearch -all -inline -not -exact $classes logic]
  if {[llength $logic]} {
    incr traced
    set endpoints [lsort -unique [concat $endpoints [cone_endpoints $logic]]]
  }
  foreach endpoint $endpoints {
    dict incr by_endpoint $endpoint
  }

  # the chain's driver: walk up through hold buffers, then through any
  # buffer or inverter to the launch
  set head $inst
  while 1 {
    set in [lindex [lmap t [$head getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}] 0]
    set net [$in getNet]
    set up ""
    foreach t [$net getITerms] {
      if {![$t isOutputSignal]} continue
      set driver [$t getInst]
      if {[is_hold $driver] || [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { set up $driver }
    }
    if {$up eq ""} break
    set head $up
  }
  lassign [launch_class $net] launch group
  dict incr by_launch $launch
  if {$group ne ""} {
    dict incr by_group $group
  }
  dict incr by_path "$launch -> [endpoint_key $endpoints]"
}

proc print_counts {title counts width {pins {}}} {
  puts $title
  foreach pair [lsort -integer -decreasing -index 1 [lmap {key count} $counts {list $key $count}]] {
    lassign $pair key count
    set line [format "  %-${width}s %6d" $key $count]
    if {[dict exists $pins $key]} {
      append line [format "  (%d pins)" [dict size [dict get $pins $key]]]
    }
    puts $line
  }
}
puts "hold buffers in $::env(DB): $total, $traced with loads in logic traced to their endpoints (cone limit $cone_limit cells)"
print_counts "by master" $by_master 24
print_counts "by the loads that they delay" $by_load 60
print_counts "by launch" $by_launch 60
print_counts "by launching port or partition pin group" $by_group 60
print_counts "by endpoint, with the pins reached (a buffer counts once at each endpoint class that it reaches)" $by_endpoint 60 $endpoint_pins
print_counts "by launch and endpoints" $by_path 80
