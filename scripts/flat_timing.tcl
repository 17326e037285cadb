set corner $::env(CORNER)
set mode $::env(MODE)
set build $::env(BUILD)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set partitions {rfc_coder rfc_frontend}
set sram_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}
file mkdir $out

# one corner a session, as sign-off times them
source flow/gate_views.tcl
set problem [read_ungated_cell_views $platform $corner $out/liberty]
if {$problem ne ""} {
  puts "error: $problem"
  exit 1
}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# every level's final netlist, linked into one hierarchy
foreach level $partitions {
  read_verilog $build/$level/6_final.v
}
read_verilog $build/rfc_top/6_final.v
link_design rfc_top

# each copy of a partition takes its level's parasitics
read_spef $build/rfc_top/6_final.spef
set copies {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master in $partitions} {
    read_spef -path [get_property $inst full_name] $build/$master/6_final.spef
    lappend copies [get_property $inst full_name]
  }
}
if {[llength $copies] != 5} {
  puts "error: expected five partition copies, found [llength $copies]"
  exit 1
}

# the top's constraints on the built trees, with the partitions' SRAM derate
# The port budgets count from the mean clock arrival at the top's own
# registers, the set that the top's sign-off measures with the partitions as
# macros. While the SDC is read, the register search behind at_mean_arrival
# is therefore held to the top's own instances. With the partitions' registers
# the mean lies later, and the ports would count from another register.
rename ::sta::all_registers ::sta::all_registers_of_design
proc ::sta::all_registers {args} {
  set found [all_registers_of_design {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  lmap pin $found {
    if {[[$pin instance] parent] ne [top_instance]} continue
    set pin
  }
}
set clock_tree_built 1
read_sdc constraints/rfc_top.$mode.sdc
set references {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    puts "error: no register of the top's own takes $name"
    exit 1
  }
  foreach pin [dict keys $pins] {
    if {[[$pin instance] parent] ne [sta::top_instance]} {
      puts "error: the mean arrival of $name counts [get_full_name $pin], which is not the top's own"
      exit 1
    }
  }
  dict set references $name [list [dict size $pins] [sta::time_sta_ui [lindex $means 1]]]
}
rename ::sta::all_registers {}
rename ::sta::all_registers_of_design ::sta::all_registers

set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells [lmap master $sram_masters {format */%s $master}]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port delays as the timer holds them, grouped by clock, reference and value
write_sdc -no_timestamp -digits 1 $out/constraints.sdc
set delays {}
set stream [open $out/constraints.sdc]
while {[gets $stream line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -(?:rise|fall|min|max))+) -add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
    $line -> direction value clock sides reference ports]} {
    puts "error: unparsed port delay in $out/constraints.sdc: $line"
    exit 1
  }
  foreach port $ports {
    dict lappend delays $port [list $direction $clock [expr {$reference eq "" ? "clock edge" : $reference}] [string trim $sides] $value]
  }
}
close $stream

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap pin [$clock sources] {get_full_name $pin}]
}
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[dict exists $delays $name]} {
    dict lappend groups [lsort -unique [dict get $delays $name]] $port
  } elseif {$direction eq "input" && $name ni $clock_ports} {
    dict lappend groups [list [list input none "no port delay" {} {}]] $port
  } elseif {$direction eq "output"} {
    dict lappend groups [list [list output none "no port delay" {} {}]] $port
  }
}

# compact names: buses by their index range
proc label {ports} {
  set names [lmap port $ports {get_full_name $port}]
  set buses {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
  }
  set words {}
  dict for {base indices} $buses {
    if {![llength $indices]} {
      lappend words $base
    } elseif {[llength $indices] == 1} {
      lappend words "$base\[$indices\]"
    } else {
      set indices [lsort -integer $indices]
      set low [lindex $indices 0]
      set high [lindex $indices end]
      lappend words [expr {$high - $low + 1 == [llength $indices] ? "$base\[$high:$low\]" : "$base\[[join $indices ,]\]"}]
    }
  }
  join $words " "
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set stream [open $out/summary.txt w]
puts $stream [format "corner %s mode %s" $corner $mode]

# references of the port budgets
sta::worst_slack_cmd max
puts $stream "\nport budgets count from the top's own registers, at the one nearest their mean clock arrival"
puts $stream [format "%-9s %9s %11s  %-58s %11s" clock registers mean "reference pin" arrival]
dict for {clock figures} $references {
  lassign $figures count mean
  set chosen {}
  foreach key [array names ::clock_arrival::chosen "$clock,*"] {
    set pin $::clock_arrival::chosen($key)
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    lappend chosen [list [get_full_name $pin] [sta::time_sta_ui [lindex $arrival 1]]]
  }
  if {[llength $chosen] != 1} {
    puts "error: [llength $chosen] reference pins for $clock"
    exit 1
  }
  lassign [lindex $chosen 0] pin arrival
  puts $stream [format "%-9s %9d %8.1f ps  %-58s %8.1f ps" $clock $count $mean $pin $arrival]
}
dict for {clock figures} $references {
  lassign [::clock_arrival::measure $clock] name pins means
  puts $stream [format "%s over every level's registers, not used: %d registers, mean %.1f ps" \
    $clock [dict size $pins] [sta::time_sta_ui [lindex $means 1]]]
}

puts $stream "\nport groups"
puts $stream [format "%-6s %-8s %-44s %-22s %s" port clock reference "delay, ps" ports]
dict for {key ports} $groups {
  set lines {}
  foreach delay $key {
    lassign $delay direction clock reference sides value
    dict lappend lines [list $direction $clock $reference] [expr {$value eq "" ? "none" : "$sides $value"}]
  }
  dict for {line values} $lines {
    lassign $line direction clock reference
    puts $stream [format "%-6s %-8s %-44s %-22s %s" $direction $clock $reference [join $values ", "] [label $ports]]
  }
}

# worst paths by group; the whole design is judged
puts $stream "\n[format "%-44s %-5s %9s  %s" group check slack path]"
set worst {}
foreach copy $copies {
  set pins [get_pins $copy/*]
  foreach {side check} {max setup min hold} {
    set path [worst $side -through $pins]
    if {![llength $path]} {
      puts "error: no $check path through $copy"
      exit 1
    }
    lassign $path slack from to
    puts $stream [format "%-44s %-5s %6.1f ps  %s -> %s" "through $copy" $check $slack $from $to]
    dict lappend worst $check $slack
    report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 1 >> $out/between_$check.txt
  }
}
dict for {key ports} $groups {
  lassign [lindex $key 0] direction clock
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set name "$direction [label $ports]"
  if {[string length $name] > 44} {
    set name "[string range $name 0 39] ..."
  }
  foreach {side check} {max setup min hold} {
    set path [worst $side $ends $ports]
    if {![llength $path]} {
      if {$clock ne "none"} {
        puts "error: no $check path $ends the ports [label $ports]"
        exit 1
      }
      puts $stream [format "%-44s %-5s %9s" $name $check none]
      continue
    }
    lassign $path slack from to
    puts $stream [format "%-44s %-5s %6.1f ps  %s -> %s" $name $check $slack $from $to]
    dict lappend worst $check $slack
    report_checks $ends $ports -path_delay $side -format full_clock_expanded -digits 1 >> $out/ports_$check.txt
  }
}
foreach {side check} {max setup min hold} {
  set path [worst $side]
  if {![llength $path]} {
    puts "error: no $check path in the design"
    exit 1
  }
  lassign $path slack from to
  set whole [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {abs($whole - $slack) > 0.05} {
    puts "error: the worst $check path has [format %.1f $slack] ps, the design's worst slack [format %.1f $whole] ps"
    exit 1
  }
  puts $stream [format "%-44s %-5s %6.1f ps  %s -> %s" "whole design" $check $slack $from $to]
  dict lappend worst $check $whole
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.txt

set setup_judged [tcl::mathfunc::min {*}[dict get $worst setup]]
set hold_judged [tcl::mathfunc::min {*}[dict get $worst hold]]
puts $stream [format "\njudged: setup wns %.1f ps, hold wns %.1f ps" $setup_judged $hold_judged]
close $stream
puts [exec cat $out/summary.txt]

if {$setup_judged < 0 || $hold_judged < 0} {
  puts "flat timing fails at $corner in $mode: setup [format %.1f $setup_judged] ps, hold [format %.1f $hold_judged] ps"
  exit 1
}
