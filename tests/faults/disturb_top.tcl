# deliberate test fault: moves one cell of the routed top by a site and removes one segment of a signal wire, which the ECO top's comparison must catch
source flow/eco_wires.tcl

read_db $::env(BASE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  lassign [$inst getOrigin] x y
  $inst setLocation [expr {$x + [[$master getSite] getWidth]}] $y
  puts "[$inst getName] moved from ($x, $y) by one site"
  break
}

# the last point of a path, ending a segment, that no junction or patch refers to
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set ops [wire_ops $wire]
  set junctions [lmap op $ops {
    if {[lindex $op 0] ne "junction"} continue
    lindex $op 1
  }]
  set cut -1
  for {set index 1} {$index < [llength $ops]} {incr index} {
    set next [lindex $ops [expr {$index + 1}] 0]
    if {[lindex $ops $index 0] eq "point" && [lindex $ops $index-1 0] eq "point" && $next in {path junction ""}
        && [lindex $ops $index 1] ni $junctions} {
      set cut $index
      break
    }
  }
  if {$cut < 0} continue
  odb::dbWire_destroy $wire
  encode_wire $net [lreplace $ops $cut $cut]
  puts "[$net getName] lost its segment from ([join [lrange [lindex $ops $cut-1] 2 3] {, }]) to ([join [lrange [lindex $ops $cut] 2 3] {, }])"
  break
}

write_db $::env(FAULTY_DB)
