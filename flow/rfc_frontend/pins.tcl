set die [[ord::get_db_block] getDieArea]
set first [expr {[ord::dbu_to_microns [$die xMin]] + $core_margin}]
set last [expr {[ord::dbu_to_microns [$die xMax]] - $core_margin}]

# All pins are on the south edge: configuration and block beats toward the
# packet decoder in the west, the residual streams of the west coders
# (0 and 2) and east coders (1 and 3) at their ends, and the raw tile stream
# in the middle over the merge region.
place_port_groups bottom $first $last [list \
  [ports_named cfg_*] \
  [ports_named blk_*] \
  [ports_named res0_*] \
  [ports_named res2_*] \
  [ports_named rst_n scan_en test_mode scan_in* scan_out* st_*] \
  [ports_named raw_req_*] \
  [ports_named clk_core] \
  [ports_named raw_valid raw_ready raw_data* raw_last] \
  [ports_named res3_*] \
  [ports_named res1_*]]
