set init [find_macro fakeram7_64x256 u_init?u_macro]
set ob [find_macro fakeregfile_128x64 u_ob?u_macro]

# The port edge is south, and every signal pin lies east of INIT's escape
# band and west of OB, at the end that faces the top's middle column.
set first [expr {[ord::dbu_to_microns [[$init getBBox] xMax]] + $init_escape}]
set last [expr {[ord::dbu_to_microns [[$ob getBBox] xMin]] - $macro_halo}]

# interfaces from west to east, the result bus nearest the merge
place_port_groups bottom $first $last [list \
  [ports_named rst_n scan_en test_mode scan_in* scan_out*] \
  [ports_named st_*] \
  [ports_named cfg_*] \
  [ports_named clk_core] \
  [ports_named res_*] \
  [ports_named cb_*]]
