# Port registers are judged against the mean clock arrival of all registers.
# The tree builder balances gated and free branches coarsely, with chains of
# delay buffers, so whole branches of port registers arrive late or early.
# A late branch is hung higher up its chain; an early one gets buffers ahead
# of it. Only single-fanout buffers are skipped, so no other branch changes.

# placement parasitics at the tree stage, global routing's after it, and
# none once the extracted ones are read
set port_balance_parasitics -placement

proc port_balance_estimate {} {
  if {$::port_balance_parasitics ne ""} {
    estimate_parasitics $::port_balance_parasitics
  }
}

proc port_balance_registers {} {
  global asynchronous_inputs
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[regexp {^(scan_in|scan_en|test_mode)} $name] || $name in $asynchronous_inputs} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} continue
    lappend outputs $port
  }
  set registers {}
  if {[llength $inputs]} {
    lappend registers {*}[sta::get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs timing]
  }
  if {[llength $outputs]} {
    lappend registers {*}[sta::get_fanin -to $outputs -startpoints_only -only_cells -flat -trace_arcs timing]
  }
  set found {}
  foreach cell $registers {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} continue
    dict set found [$inst getName] $inst
  }
  # by name, since the timer's fanout comes in an order that differs from
  # run to run, and so would the order of the edits below
  return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}

proc port_balance_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^BUF} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

proc port_balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_balance_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# The node to move for a register: the lowest buffer or clock gate on its
# clock path whose input net is driven by a single-fanout buffer, and the
# chain of those buffers above it, nearest first.
proc port_balance_branch {register} {
  set iterm [$register findITerm CLK]
  if {$iterm eq "NULL"} {
    return {}
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [port_balance_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set input [port_balance_clock_input $driver]
    if {$input eq ""} {
      return {}
    }
    set above [$input getNet]
    if {$above eq "NULL"} {
      return {}
    }
    set chain {}
    set upper $above
    while {1} {
      set buffer [port_balance_driver $upper]
      if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]] || [port_balance_loads $upper] != 1} break
      lappend chain $buffer
      set upper [[$buffer findITerm A] getNet]
      if {$upper eq "NULL"} break
    }
    if {[llength $chain]} {
      return [list $driver $chain]
    }
    set net $above
  }
  return {}
}

proc port_balance_arrival {iterm clock} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock SS]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals $clock SS]]
}

proc port_balance_offsets {clock} {
  port_balance_estimate
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means SS]} {
    return {}
  }
  set mean [sta::time_sta_ui [dict get $means SS]]
  set offsets {}
  foreach register [port_balance_registers] {
    set arrival [port_balance_arrival [$register findITerm CLK] $name]
    if {$arrival ne ""} {
      dict set offsets $register [expr {$arrival - $mean}]
    }
  }
  return $offsets
}

# buffers up the tree from a net that has no load, as far as a net with
# loads or the stop net; returns how many were removed
proc port_balance_remove_unloaded {net stop} {
  set removed 0
  while {$net ne "NULL" && $net ne $stop && [port_balance_loads $net] == 0} {
    set buffer [port_balance_driver $net]
    if {$buffer eq ""} break
    set next [[$buffer findITerm A] getNet]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

proc port_balance_late {clock target} {
  set block [ord::get_db_block]
  set branches {}
  set chains {}
  dict for {register offset} [port_balance_offsets $clock] {
    set branch [port_balance_branch $register]
    if {![llength $branch]} {
      if {$offset > $target} {
        puts [format "%s: %.1f ps late, on no chain that can move" [$register getName] $offset]
      }
      continue
    }
    lassign $branch node chain
    dict lappend branches [$node getName] $offset
    dict set chains [$node getName] $chain
  }
  dict for {node_name offsets} $branches {
    set latest [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    if {$latest <= $target} continue
    set node [$block findInst $node_name]
    set input [port_balance_clock_input $node]
    set now [port_balance_arrival $input $clock]

    # skip the chain's buffers while the branch stays inside the target
    set best ""
    set best_error [expr {max(abs($latest), abs($earliest))}]
    foreach buffer [dict get $chains $node_name] {
      set above [port_balance_arrival [$buffer findITerm A] $clock]
      if {$now eq "" || $above eq ""} break
      set gain [expr {$now - $above}]
      if {$earliest - $gain < -$target} break
      set error [expr {max(abs($latest - $gain), abs($earliest - $gain))}]
      if {$error < $best_error} {
        set best $buffer
        set best_error $error
      }
    }
    if {$best eq ""} {
      puts [format "%s: port registers %.1f to %.1f ps from the mean, no better place" $node_name $earliest $latest]
      continue
    }
    set best_name [$best getName]
    set upper [[$best findITerm A] getNet]
    set lower [$input getNet]
    $input disconnect
    $input connect $upper

    # the chain below the new point now drives nothing
    port_balance_remove_unloaded $lower $upper
    puts [format "%s: port registers %.1f to %.1f ps from the mean, hung above %s" \
      $node_name $earliest $latest $best_name]
  }
}

# early port registers: delay buffers ahead of the buffer that clocks them
proc port_balance_early {clock target} {
  set groups {}
  dict for {register offset} [port_balance_offsets $clock] {
    set leaf [port_balance_driver [[$register findITerm CLK] getNet]]
    if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
      if {$offset < -$target} {
        puts [format "%s: %.1f ps early, on no buffer" [$register getName] $offset]
      }
      continue
    }
    dict lappend groups [$leaf getName] $offset
  }
  set block [ord::get_db_block]
  dict for {leaf_name offsets} $groups {
    set latest [tcl::mathfunc::max {*}$offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    if {$earliest >= -$target} continue
    set leaf [$block findInst $leaf_name]
    set input [$leaf findITerm A]
    set pin [get_pins $leaf_name/A]
    lassign [$leaf getLocation] x y
    set added 0
    while {$earliest < -$target && $added < 20} {
      set before [port_balance_arrival $input $clock]
      if {$before eq ""} {
        puts "$leaf_name: no arrival of $clock at its input"
        break
      }
      incr added
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${leaf_name}_port_delay$added -net_name ${leaf_name}_port_delay$added
      port_balance_estimate
      set after [port_balance_arrival $input $clock]
      if {$after eq ""} {
        puts "$leaf_name: no arrival of $clock after a delay buffer"
        break
      }
      set step [expr {$after - $before}]
      if {$latest + $step > $target} {
        # insert_buffer appends a number to the name that it was given
        remove_buffers [[port_balance_driver [$input getNet]] getName]
        incr added -1
        break
      }
      set earliest [expr {$earliest + $step}]
      set latest [expr {$latest + $step}]
    }
    puts [format "%s: port registers now %.1f to %.1f ps from the mean, %d delay buffers" \
      $leaf_name $earliest $latest $added]
  }
}

proc port_balance {clock target} {
  port_balance_late $clock $target
  port_balance_early $clock $target
  port_balance_estimate
}

# the port registers' spread about the mean at SS, in ps
proc port_balance_spread {clock} {
  set values [dict values [port_balance_offsets $clock]]
  if {![llength $values]} {
    return "none"
  }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
