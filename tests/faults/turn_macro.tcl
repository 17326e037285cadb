# deliberate test fault: turns the first macro to MX, which the floorplan check must catch
set database [odb::dbDatabase_create]
odb::read_db $database $::env(PLACED_DB)
set block [[$database getChip] getBlock]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    break
  }
}
odb::write_db $database $::env(FAULTY_DB)
