source flow/util.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner $::env(CORNER)
read_db $build/3_2_detail_place.odb
read_timing_views $corner
apply_design_settings

# the views carry no driving cell, which write_timing_model would add to every arc
set abstract_view 1
read_constraints func
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $build/views/${level}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
