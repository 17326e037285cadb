# The channels beside the front end are plain: global placement puts no
# logic there, and only repeaters may be added later.
set block [ord::get_db_block]
set frontend [[$block findInst u_frontend] getBBox]
foreach name {u_coder0 u_coder1} {
  set coder [[$block findInst $name] getBBox]
  set y1 [ord::dbu_to_microns [expr {max([$coder yMin], [$frontend yMin])}]]
  set y2 [ord::dbu_to_microns [expr {min([$coder yMax], [$frontend yMax])}]]
  if {[$coder xMax] <= [$frontend xMin]} {
    set x1 [ord::dbu_to_microns [$coder xMax]]
    set x2 [ord::dbu_to_microns [$frontend xMin]]
  } else {
    set x1 [ord::dbu_to_microns [$frontend xMax]]
    set x2 [ord::dbu_to_microns [$coder xMin]]
  }
  if {$x2 - $x1 > 12.0} {
    utl::error FLW 50 "the channel beside $name is [expr {$x2 - $x1}] um wide, more than 12"
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}
