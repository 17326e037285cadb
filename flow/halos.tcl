source flow/util.tcl

open_stage $build/2_2_pins.odb
read_constraints func

# halos: no rows within the halo of a macro
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each macro input needs about five hold buffers after the clock tree, so
# the band in front of every pin edge is kept half empty until then.
set core [[ord::get_db_block] getCoreArea]
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  if {$pins_west} {
    set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - $hold_band}]
    set x2 [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
  } else {
    set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
    set x2 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + $hold_band}]
  }
  set x1 [expr {max($x1, [ord::dbu_to_microns [$core xMin]])}]
  set x2 [expr {min($x2, [ord::dbu_to_microns [$core xMax]])}]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $hold_band_density
}

if {[file exists flow/$level/halos.tcl]} {
  source flow/$level/halos.tcl
}

write_stage_report 2_3_halos 0
save_stage 2_3_halos
