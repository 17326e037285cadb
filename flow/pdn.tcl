source flow/util.tcl

open_stage $build/2_3_halos.odb
read_constraints func

# taps and end caps by the kit's rule
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform/openRoad/tapcell.tcl
check_tap_distance

# grid
source $grid_script
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/power_grid_$net.rpt
}
check_supply_connections

write_stage_report 2_4_pdn 0
save_stage 2_4_pdn
