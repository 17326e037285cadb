# ports
set_load 4 [all_outputs]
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
set outside [port_reference clk_core]
set_input_delay {*}$outside -max $port_delay [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256}]
