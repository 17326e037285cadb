set block [ord::get_db_block]
set coder0 [[$block findInst u_coder0] getBBox]
set coder2 [[$block findInst u_coder2] getBBox]
set coder3 [[$block findInst u_coder3] getBBox]
set spine_bottom [expr {[ord::dbu_to_microns [$coder2 yMax]] + $macro_halo}]
set spine_top [expr {[ord::dbu_to_microns [$coder0 yMin]] - $macro_halo}]

# pixel stream on the west edge, beside the packet decoder at the spine's west end
place_port_groups left $spine_bottom $spine_top [list \
  [ports_named pix_valid pix_cfg pix_last pix_ready] \
  [ports_named pix_data*]]

# output stream on the east edge, beside the crossing and the output registers
place_port_groups right $spine_bottom $spine_top [list \
  [ports_named m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser*] \
  [ports_named m_axis_tdata*]]

# clocks, resets and scan on the south edge under the merge region, where the clock root is
set merge_left [expr {[ord::dbu_to_microns [$coder2 xMax]] + $macro_halo}]
set merge_right [expr {[ord::dbu_to_microns [$coder3 xMin]] - $macro_halo}]
place_port_groups bottom $merge_left $merge_right [list \
  [ports_named scan_in*] \
  [ports_named rst_core_n clk_core] \
  [ports_named scan_en test_mode] \
  [ports_named clk_fab rst_fab_n] \
  [ports_named scan_out*]]
