source flow/util.tcl
source flow/corners.tcl

# the routed top after the eco stage, on that stage's parasitics
open_corner_stage $build/5_3_eco.odb
read_tree_constraints func
foreach corner $flow_corners {
  read_spef -corner $corner $build/5_3_eco.spef
}
set block [ord::get_db_block]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Slew misses are met by the driver's LVT twin, which has the same layout, so
# no wire changes. The second pass routed one fanout net of 35 loads over
# 66 um that met the limit on global routing's estimate and missed it by 8 ps
# once routed.
set swapped {}
foreach pin_name [slew_violators] {
  set pin [get_pins $pin_name]
  set driver ""
  foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $net_pin direction] eq "output"} {
      set driver [sta::sta_to_db_inst [get_cells -of_objects $net_pin]]
    }
  }
  if {$driver eq "" || [$driver getName] in $swapped} continue
  set master [[$driver getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} continue
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} continue
  $driver swapMaster $twin_master
  lappend swapped [$driver getName]
  puts "slew: [$driver getName] $master -> $twin for $pin_name"
}
set left [slew_violators]
set stream [open $reports/5_3_eco.txt a]
puts $stream [format "slew swaps     %d drivers to LVT, %d pins still over" [llength $swapped] [llength $left]]
close $stream
if {[llength $left]} {
  utl::error FLW 120 "slew still over the limit at [llength $left] pins after the LVT swaps: [lrange $left 0 9]"
}

# The slew swaps can take hold away, so the hold swaps run once more on the
# swapped database, in a folder of their own and against sign-off's port
# references at FF, and the stage fails where they fall short of 5 ps.
set fix $build/route_fix
file delete -force $fix
file mkdir $fix
write_db $fix/5_2_route.odb
file link -symbolic $fix/5_2_route.spef [file normalize $build/5_3_eco.spef]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
exec env BUILD_DIR=$fix REFERENCES=$build/5_3_eco.references HOLD_TARGET=5.0 HOLD_STRICT=1 $openroad -no_init -exit flow/hold_swap.tcl >@ stdout 2>@ stderr
set source [open $fix/reports/5_3_eco.txt]
set stream [open $reports/5_3_eco.txt a]
puts -nonewline $stream [read $source]
close $stream
close $source
file copy -force $fix/5_3_eco.odb $build/5_3_eco.odb
