# Liberty for the three corners that sign-off weighs in one session, since
# port delays count from the register nearest the mean clock arrival over
# all of them. The macros have a typical view only, which serves each corner.
set flow_corners {SS TT FF}
proc read_corner_views {} {
  global platform macro_masters block_masters flow_corners
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach flavor {RVT LVT SLVT} {
      foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $file $flavor $corner]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
    foreach block $block_masters {
      read_liberty -corner $corner $::env(BLOCK_BUILD)/$block/views/${block}_[string tolower $corner].lib
    }
  }
}

# the FF library lacks some arcs of the SS one, and the macros' view is read once a corner
suppress_message STA 1111
suppress_message STA 1140

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and above, at 19.
proc open_corner_stage {odb} {
  read_db $odb
  read_corner_views
  apply_design_settings
  set_wire_rc -clock -layer M5
}

# the constraints as they follow the built tree, with propagated clocks
proc read_tree_constraints {mode} {
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

proc corner_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

proc check_slvt_share {} {
  set slvt [dict get [threshold_shares] SL]
  if {$slvt > 25.0} {
    utl::error FLW 61 "SLVT is $slvt % of the cells, above the 25 % allowed"
  }
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# timing lines of a stage's report, with propagated clocks
proc write_corner_timing {stage} {
  global reports flow_corners
  set stream [open $reports/$stage.txt a]
  puts $stream [format "setup wns      %.1f ps (SS)" [corner_slack SS max]]
  puts $stream [format "setup tns      %.1f ps (SS)" [corner_tns SS max]]
  puts $stream [format "hold wns       %.1f ps (FF)" [corner_slack FF min]]
  puts $stream [format "hold tns       %.1f ps (FF)" [corner_tns FF min]]
  puts $stream [format "hold wns       %.1f ps (TT)" [corner_slack TT min]]
  puts $stream [format "hold wns       %.1f ps (SS)" [corner_slack SS min]]
  puts $stream [format "hold buffers   %d" [hold_buffer_count]]
  foreach corner $flow_corners {
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    if {[regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $text -> low high skew]} {
      puts $stream "clock latency  $low to $high ps, skew $skew ps ($corner, registers and macros)"
    }
  }
  close $stream
  set clock_file $reports/${stage}_clock.txt
  file delete $clock_file
  foreach corner $flow_corners {
    report_clock_skew -setup -scenes $corner -digits 1 >> $clock_file
    report_clock_skew -hold -scenes $corner -digits 1 >> $clock_file
    report_clock_latency -scenes $corner -digits 1 >> $clock_file
  }
  report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_paths.txt
  report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_paths.txt
  puts [exec cat $reports/$stage.txt]
}

# The platform's DONT_USE pattern *xp*_ASAP7* bars the kit's hold buffers
# HB1xp67 to HB4xp67, so that hold repair would build its delay from chains
# of BUFx2. They are freed for hold repair alone, in RVT, and barred again
# before any setup, slew or tree repair.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {args} {
  global hold_delay_cells
  unset_dont_use $hold_delay_cells
  set failed [catch {repair_timing -hold {*}$args} message options]
  set_dont_use $hold_delay_cells
  if {$failed} {
    return -options $options $message
  }
}

# violations left by the router, one marker a line of its report
proc router_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $stream
  }
  return $violations
}
