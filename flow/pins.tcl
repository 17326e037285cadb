source flow/util.tcl

open_stage $build/2_1_floorplan.odb
read_constraints func

set pin_plan {}
source flow/$level/pins.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
check_pin_plan

write_stage_report 2_2_pins 0
save_stage 2_2_pins
