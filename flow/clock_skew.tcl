# The tree builder balances each clock gate's own subtree, but not the gated
# branches against each other: in the coder the groups below the second
# level of gates arrived up to 37 ps before those below the root gate, and
# the macros, hung beside their nearest register leaf, 70 ps after the
# registers. Both are corrected here at SS on placement parasitics, before
# port balancing and timing repair.

proc skew_arrival {iterm clock} {
  return [port_balance_arrival $iterm $clock]
}

proc skew_driver_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [port_balance_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# register clock pins by the nearest clock gate above them ("" for the port)
proc skew_groups {clock} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set arrival [skew_arrival $iterm $clock]
    if {$arrival eq ""} continue
    set gate [skew_driver_gate $iterm]
    set key [expr {$gate eq "" ? "" : [$gate getName]}]
    dict lappend groups $key $arrival
  }
  return $groups
}

proc skew_mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# the latest mean arrival of any group below a gate, its own included
proc skew_subtree_latest {means gate_name parents} {
  set latest [expr {[dict exists $means $gate_name] ? [dict get $means $gate_name] : ""}]
  dict for {child parent} $parents {
    if {$parent ne $gate_name} continue
    set below [skew_subtree_latest $means $child $parents]
    if {$below ne "" && ($latest eq "" || $below > $latest)} {
      set latest $below
    }
  }
  return $latest
}

proc skew_spread {clock} {
  set all {}
  dict for {gate arrivals} [skew_groups $clock] {
    lappend all {*}$arrivals
  }
  set all [lsort -real $all]
  set low [lindex $all [expr {int(0.01 * [llength $all])}]]
  set high [lindex $all [expr {int(0.99 * [llength $all])}]]
  return [format "%.1f to %.1f ps (1st to 99th percentile of %d registers), mean %.1f ps" \
    $low $high [llength $all] [skew_mean $all]]
}

# A gate is delayed when every group below it, its own included, arrives
# earlier than the latest group by more than the tolerance; so no gate above
# the latest group moves. Gates nearer the root go first, and every pass
# measures again.
proc balance_gate_groups {clock tolerance} {
  set block [ord::get_db_block]
  set target ""
  for {set pass 1} {$pass <= 6} {incr pass} {
    estimate_parasitics -placement
    set groups [skew_groups $clock]
    set means {}
    set parents {}
    dict for {gate_name arrivals} $groups {
      if {[llength $arrivals] >= 20} {
        dict set means $gate_name [skew_mean $arrivals]
      }
      if {$gate_name eq ""} continue
      set parent [skew_driver_gate [[$block findInst $gate_name] findITerm CLK]]
      dict set parents $gate_name [expr {$parent eq "" ? "" : [$parent getName]}]
    }
    # The target is the latest gated group as the tree builder left it, so
    # that a group that overshoots does not move it. The ungated registers
    # are mostly port registers, which port balancing aligns afterwards.
    if {$target eq ""} {
      dict for {gate_name mean} $means {
        if {$gate_name eq ""} continue
        if {$target eq "" || $mean > $target} {
          set target $mean
          set latest_name $gate_name
        }
      }
      if {$target eq ""} {
        return
      }
      puts [format "%s: latest gated group below %s, %.1f ps" $clock $latest_name $target]
    }
    set delayed {}
    dict for {gate_name parent} $parents {
      set latest [skew_subtree_latest $means $gate_name $parents]
      if {$latest eq ""} continue
      set early [expr {$target - $latest}]
      if {$early <= $tolerance} continue

      # a gate below one delayed in this pass waits for the next
      set above $parent
      while {$above ne "" && $above ni $delayed} {
        set above [dict get $parents $above]
      }
      if {$above ne ""} continue
      set gate [$block findInst $gate_name]
      lassign [$gate getLocation] x y
      set name [string map {. _} $gate_name]_clock_delay$pass
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $gate_name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
      lappend delayed $gate_name
      puts [format "%s: latest group below it %.1f ps before the latest one, buffer %s" $gate_name $early $name]
    }
    if {![llength $delayed]} {
      return
    }
  }
}

# Each macro's clock buffer is hung higher up the register tree until the
# macro is clocked the lead before the registers' mean arrival. The macros'
# inputs then keep their 50 ps hold without a chain of hold buffers, and
# their read paths gain the lead; their inputs have the setup to spare.
proc advance_macro_clocks {clock lead} {
  global macro_masters
  estimate_parasitics -placement
  set all {}
  dict for {gate arrivals} [skew_groups $clock] {
    lappend all {*}$arrivals
  }
  set target [expr {[skew_mean $all] - $lead}]
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [sta::is_clock $pin]} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} continue
    set macro_pin [lindex $pins 0]
    set buffer [port_balance_driver [$macro_pin getNet]]
    set input [$buffer findITerm A]
    set now [skew_arrival $macro_pin $clock]
    set here [skew_arrival $input $clock]

    # The macro's buffer is moved up the register tree one net at a time,
    # and the arrival measured after each move: an estimate from the old
    # place missed the wire from the new parent to the buffer, so that the
    # far macros stayed within a few ps of the registers' mean (50 ps late
    # against a 50 ps lead). The move stops at the first net that clocks the
    # macro no later than the target, or at a net that is not a buffer's
    # (a clock gate or the port); of the last two nets the one nearer the
    # target is kept.
    set previous [$input getNet]
    set previous_arrival $now
    while {$previous_arrival > $target} {
      set driver [port_balance_driver $previous]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set up [[$driver findITerm A] getNet]
      if {$up eq "NULL"} break
      $input disconnect
      $input connect $up
      estimate_parasitics -placement
      set arrival [skew_arrival $macro_pin $clock]
      if {$arrival <= $target} {
        if {$target - $arrival > $previous_arrival - $target} {
          $input disconnect
          $input connect $previous
          estimate_parasitics -placement
        }
        break
      }
      set previous $up
      set previous_arrival $arrival
    }
    puts [format "%s: clocked %.1f ps, now %.1f ps, against %.1f ps (the mean less %.1f ps)" \
      [$inst getName] $now [skew_arrival $macro_pin $clock] $target $lead]
  }
}
