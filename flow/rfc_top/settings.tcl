# synthesis
set macro_masters {}
set block_masters {rfc_coder rfc_frontend}
# SRAMs inside the partitions, which the stream takes from their layouts
set nested_macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}
set synth_blackboxes {rfc_coder rfc_frontend}
set synth_booth 0
set abc_period_ps 1250

# floorplan
# Partitions sit flush with the core, the north row against the north edge
# and the south row against the south edge. The die follows from their
# outlines, two plain channels and the spine (outline.tcl).
set core_margin 1.08
set channel_width 10.0
set spine_height 20.0

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# halos and blockages
set macro_halo 2.0

# taps and power grid
set grid_script flow/rfc_top/grid.tcl

# placement
set place_density 0.62
set place_padding 1
# a tie cell for every tied pin
set separate_ties 1
# scan port bits of each clock domain, and the row height of the serpentine
set scan_chains {clk_core {20 21 22 23} clk_fab {24}}
set scan_row_pitch 2.7
# bounded by set_max_delay in the constraints, with no input delay
set asynchronous_inputs {rst_core_n rst_fab_n}
set loop_registers {}

# clock tree
# Mirroring after the tree's repair picked a different cell among equals
# from run to run (7,971 or 7,972 mirrored from one database), so the top
# keeps the placement's own mirroring only.
set repair_mirroring 0
# gated groups are brought within this of the latest one, in ps
set gate_balance_tolerance 8
# hold uncertainty at the partitions' clock pins in the flow, in ps
# (the functional constraints give the reason)
set partition_hold_uncertainty 35

# routing
# Hold margins of the repair on global routing's parasitics, in ps, by
# endpoint class: the final aim of 5 ps and the move that 99.5% of each
# class's endpoints made between global routing and the extracted routed
# database in release 1.3 (scan inputs 3.4 ps, data inputs 10.3 ps). The eco
# stage mends the rest.
set route_hold_margins {data 16 scan 9}
set max_routing_layer M7
set signal_layers M2-$max_routing_layer
set clock_layers M4-$max_routing_layer
