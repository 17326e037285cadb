# synthesis
set macro_masters {fakeregfile_64x64 fakeram7_64x256 fakeregfile_128x64}
set block_masters {}
set synth_blackboxes {}
set synth_booth 1
set abc_period_ps 1250

# floorplan
# The core is (cells after scan replacement + macros) / 50% of the
# synthesized netlist, at the plan's aspect of 117 by 94 um, on the site and
# row grid.
set die_width 114.264
set die_height 92.34
set core_margin 1.08
set target_utilization 50
set slice_gap 1.08

# pins
# INIT's pins face east; its escape band is kept free of signal pins.
set init_escape 10.0
set pin_layers_horizontal M4
set pin_layers_vertical M5

# halos and blockages
set macro_halo 2.0
set hold_band 5.0
set hold_band_density 50

# taps and power grid
set grid_script flow/partition_grid.tcl
set grid_pitch 5.4
set core_strap_pitch 2.7
set macro_strap_pitch 1.08

# placement
set place_density 0.62
set place_padding 1
# a tie cell for every tied pin
set separate_ties 0
# spares for the ECO: five of each master in strips A and B
set spare_strips {{strip_a u_w0?u_macro u_w1?u_macro} {strip_b u_w2?u_macro u_w3?u_macro}}
set spare_masters {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  OAI22x1_ASAP7_75t_R}
set spares_per_master 5
# scan port bits of each clock domain, and the row height of the serpentine
set scan_chains {clk_core {0 1 2 3}}
set scan_row_pitch 2.7
set asynchronous_inputs {}
set loop_registers {range_loop {u_range.rng[*}}

# clock tree
# gated groups are brought within this of the latest one, in ps
set gate_balance_tolerance 8
# Macros are clocked this far ahead of the registers' mean, in ps. At 50 ps
# the macros u_init and u_ob still took a hold buffer on each input; their
# inputs have over 600 ps of setup to spare.
set macro_clock_lead 75

# routing
set max_routing_layer M6
set signal_layers M2-$max_routing_layer
set clock_layers M4-$max_routing_layer
