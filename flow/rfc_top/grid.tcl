# supply nets, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own rows get the partitions' grid up to M6; M7 to M9 span the
# whole die, and the bumps land on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the cut spacing rule, and its V8 arrays the GDS
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins join M7 straps above them, and the M7
# straps the M8 grid. The drop analysis feeds a partition at the middle of
# each supply pin, so a VSS strap and its VDD neighbour straddle that point.
# pdngen puts the first strap's centre at the offset from the partition's edge.
set db [ord::get_db]
foreach master_name $block_masters {
  set master [$db findMaster $master_name]
  set pin_box [lindex [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry] 0]
  set pin_middle [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set vss_middle [expr {$pin_middle - (0.544 + 0.128) / 2.0}]
  set offset [expr {$vss_middle - floor($vss_middle / 5.4) * 5.4}]
  define_pdn_grid -name partitions_$master_name -voltage_domains CORE -macro -cells $master_name -orient {R0 MY MX R180} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid partitions_$master_name -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset $offset \
    -starts_with GROUND
  add_pdn_connect -grid partitions_$master_name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partitions_$master_name -layers {M7 M8}
}
