# The partitions' registers must be clocked with the top's: each partition's
# clock pin gets a chain of buffers until the pin's arrival plus the mean
# arrival inside the partition (from its slow timing view, midway between
# the shortest and longest clock tree path) equals the mean arrival at the
# top's own registers, at SS.
proc view_mean_latency {block} {
  set stream [open $::env(BLOCK_BUILD)/$block/views/${block}_ss.lib]
  set text [read $stream]
  close $stream
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $type;" $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*.\s*values\("([-\d.]+)"\)} $text -> value]} {
      utl::error FLW 75 "no $type in the slow view of $block"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

proc pin_arrival_ps {pin clock corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc top_mean_arrival_ps {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [sta::time_sta_ui [dict get $means $corner]]
}

# Each coder's data port registers and the receive buffer that they feed
# sit side by side in the spine, yet the tree builder clocked their gates
# through delay chains of their own that part 0.1 ns below the root: OCV on
# the 0.3 ns apart cost about 35 ps of hold between them. Their gates are
# hung on one buffer, driven from the tree where the registers below come
# out at the top's mean arrival, so that only the gates and their own trees
# are apart. The configuration port's gate keeps its own branch: its enable
# comes late from the decoder, and on the shared branch its clock came early
# enough to cost that enable 33 ps of setup.
proc clock_driver_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets up the tree from a pin, each with its arrival, as far as the port
proc tree_nets_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set output [clock_driver_output $net]
    if {$output eq ""} break
    set driver [$output getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} break
    set arrival [port_balance_arrival $output clk_core]
    if {$arrival eq ""} break
    lappend found $net $arrival
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

proc gates_clock_arrival {gates} {
  set arrivals {}
  foreach gate $gates {
    lappend arrivals [port_balance_arrival [$gate findITerm CLK] clk_core]
  }
  return [skew_mean $arrivals]
}

proc latest_tap {candidates wanted} {
  set tap ""
  dict for {net_name arrival} $candidates {
    if {$arrival > $wanted} continue
    if {$tap eq "" || $arrival > [dict get $candidates $tap]} {
      set tap $net_name
    }
  }
  return $tap
}

proc shared_gate_branch {coder mean below} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "gen_coder_port\[$coder\].u_cb_gate." $name] == 0 ||
        [string first "u_merge.gen_receive\[$coder\]." $name] == 0} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    utl::error FLW 76 "no clock gate of coder $coder's data port registers or receive buffer"
  }

  # mean insertion below the gates, and the nets above them
  set insertion 0.0
  set x 0
  set y 0
  set candidates {}
  foreach gate $gates {
    set name [$gate getName]
    if {![dict exists $below $name]} {
      utl::error FLW 77 "no registers measured below $name"
    }
    set clock_pin [$gate findITerm CLK]
    set insertion [expr {$insertion + [skew_mean [dict get $below $name]] - [port_balance_arrival $clock_pin clk_core]}]
    lassign [$gate getLocation] gate_x gate_y
    set x [expr {$x + $gate_x / [llength $gates]}]
    set y [expr {$y + $gate_y / [llength $gates]}]
    foreach {net arrival} [tree_nets_above $clock_pin] {
      # the gate balance's own delays go with the old branches
      if {[string match *_clock_delay* [[[clock_driver_output $net] getInst] getName]]} continue
      dict set candidates [$net getName] $arrival
    }
  }
  set insertion [expr {$insertion / [llength $gates]}]
  set before [expr {[gates_clock_arrival $gates] + $insertion}]

  # the gates onto the latest net early enough for the branch buffer, at
  # first taken as 20 ps at SS; once the buffer is in, the tap is chosen
  # again with its delay as measured
  set tap [latest_tap $candidates [expr {$mean - $insertion - 20.0}]]
  if {$tap eq ""} {
    utl::error FLW 78 "no tree net early enough for coder $coder's gates"
  }
  set tap_net [$block findNet $tap]
  set old_nets {}
  set pins {}
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    lappend old_nets [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect $tap_net
    lappend pins [get_pins [$gate getName]/CLK]
  }

  # insert_buffer appends a number to the names that it is given, so the
  # new buffer is found as the gates' driver
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name coder${coder}_receive_clock -net_name coder${coder}_receive_clock
  set branch [[clock_driver_output [[[lindex $gates 0] findITerm CLK] getNet]] getInst]
  estimate_parasitics -placement
  set branch_delay [expr {[gates_clock_arrival $gates] - [dict get $candidates $tap]}]
  set retap [latest_tap $candidates [expr {$mean - $insertion - $branch_delay}]]
  if {$retap ne "" && $retap ne $tap} {
    lappend old_nets $tap
    set input [$branch findITerm A]
    $input disconnect
    $input connect [$block findNet $retap]
    set tap $retap
  }

  # chains that drove only the gates are taken away, and parasitics are
  # estimated again at once, since these edits leave them stale (EST-0104)
  set removed 0
  foreach net_name [lsort -unique $old_nets] {
    incr removed [port_balance_remove_unloaded [$block findNet $net_name] NULL]
  }
  estimate_parasitics -placement

  # shared delay ahead of the branch buffer, while it brings the registers
  # nearer the mean
  lassign [$branch getLocation] branch_x branch_y
  set location [list [ord::dbu_to_microns $branch_x] [ord::dbu_to_microns $branch_y]]
  set added 0
  set short [expr {$mean - $insertion - [gates_clock_arrival $gates]}]
  while {$short > 0.0 && $added < 20} {
    incr added
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$branch getName]/A] -location $location \
      -buffer_name coder${coder}_receive_delay -net_name coder${coder}_receive_delay
    estimate_parasitics -placement
    set after [expr {$mean - $insertion - [gates_clock_arrival $gates]}]
    if {abs($after) >= abs($short)} {
      set delay [[clock_driver_output [[$branch findITerm A] getNet]] getInst]
      remove_buffers [$delay getName]
      incr added -1
      estimate_parasitics -placement
      break
    }
    set short $after
  }
  set tap_arrival [dict get $candidates $tap]
  puts [format "coder %d: %d gates on %s from %s (%.1f ps), %d old buffers removed, %d delay buffers, registers %.1f ps before and %.1f ps after against the mean %.1f ps" \
    $coder [llength $gates] [$branch getName] $tap $tap_arrival $removed $added $before \
    [expr {[gates_clock_arrival $gates] + $insertion}] $mean]
}

estimate_parasitics -placement
set below_gates [skew_groups clk_core]
set mean_arrival [top_mean_arrival_ps clk_core SS]
foreach coder {0 1 2 3} {
  shared_gate_branch $coder $mean_arrival $below_gates
}
detailed_placement

set balance_step 8.0
estimate_parasitics -placement
set top_arrival [top_mean_arrival_ps clk_core SS]
foreach inst [block_macros] {
  set master [[$inst getMaster] getName]
  if {$master ni $block_masters} continue
  set name [$inst getName]
  set pin [get_pins $name/clk_core]
  set inside [view_mean_latency $master]
  set box [$inst getBBox]
  lassign [[$inst findITerm clk_core] getAvgXY] found pin_x pin_y
  set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - [ord::microns_to_dbu 3.0] : [$box yMax] + [ord::microns_to_dbu 3.0]}]
  set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $y]]
  set added 0
  while {1} {
    set short [expr {$top_arrival - $inside - [pin_arrival_ps $pin clk_core SS]}]
    if {$short < $balance_step || $added >= 40} break
    incr added
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name ${name}_clock_delay$added -net_name ${name}_clock_delay$added
    estimate_parasitics -placement
  }
  set arrival [pin_arrival_ps $pin clk_core SS]
  puts [format "%s: pin %.1f ps and %.1f ps inside against the top's %.1f ps, %d delay buffers" \
    $name $arrival $inside $top_arrival $added]
}

# The tree builder hangs a few registers on a net of clock buffers, far
# from its driver, where they see that net's slow edge: one register of the
# third pass had 107 ps of clock slew at TT, against 60. Each such register
# gets a buffer of its own beside it.
set own_leaf_distance [ord::microns_to_dbu 15.0]
set own_leaves 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
      incr buffers
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend registers $inst
    }
  }
  if {$driver eq "" || !$buffers} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach register $registers {
    lassign [$register getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $own_leaf_distance} continue
    incr own_leaves
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$register getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_leaf_$own_leaves -net_name clock_leaf_$own_leaves
    puts "[$register getName]: [format %.1f [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]] um from [$driver getName], on a buffer of its own"
  }
}
estimate_parasitics -placement

source flow/rfc_top/port_registers.tcl
