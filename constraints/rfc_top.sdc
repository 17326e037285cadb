# loads and drivers
set_load 4 [all_outputs]
set_load 10 [get_ports m_axis_t*]
# Timing views are written without a driving cell, since write_timing_model
# would add its delay to every arc of the view.
if {![info exists abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Sign-off takes the register nearest the mean of the one corner that it
# times, and the flow's hold repair after routing names the fast corner's
# (port_references, from flow/references.tcl).
proc port_reference {clock} {
  if {[info exists ::port_references] && [dict exists $::port_references $clock]} {
    return [list -clock $clock -reference_pin [get_pins [dict get $::port_references $clock]]]
  }
  return [at_mean_arrival $clock]
}
set core [port_reference clk_core]
set fabric [port_reference clk_fab]

# pixel stream: the decoder's reconstruction stage is adjacent
set pixel_inputs [get_ports {pix_valid pix_cfg pix_last pix_data[*]}]
set_input_delay {*}$core -max 500 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max 500 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# output stream: the write bridge is across the die, tready as well
set_input_delay {*}$fabric -max 750 [get_ports m_axis_tready]
set_input_delay {*}$fabric -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$fabric -max 750 $stream_outputs
set_output_delay {*}$fabric -min 0 $stream_outputs

# scan chains: 24 on clk_core (partitions and the top's own), the last on clk_fab
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $test_delay $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $test_delay $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $test_delay [get_ports {scan_in[24]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$fabric -max $test_delay [get_ports {scan_out[24]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[24]}]

# asynchronous resets
# The reset pins are asserted asynchronously and released through a
# two-flop synchronizer in each domain: their recovery is bounded to a core
# period and their removal is not timed.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# crossing, clk_core to clk_fab
# The Gray write pointer and the core side's reset flags enter a two-flop
# synchronizer: one core period bounds their skew, and hold is not timed.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_crossing.u_sync_fab.stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_crossing.u_sync_fab.stage1*/D}]
# A FIFO word is written at least two clk_fab cycles before the synchronized
# write pointer lets it be read, so its path is bounded to a core period and
# hold is not timed.
set_max_delay 1250 -ignore_clock_latency -from [get_cells {u_crossing.gen_entry*.word*}] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells {u_crossing.gen_entry*.word*}] -to [get_clocks clk_fab]

# crossing, clk_fab to clk_core
# The Gray read pointer and the read side's reset flags enter a two-flop
# synchronizer: one core period bounds their skew, and hold is not timed.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_pins {u_crossing.u_sync_core.stage1*/D}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_pins {u_crossing.u_sync_core.stage1*/D}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
