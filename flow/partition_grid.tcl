# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells, with the supply pins on M6 where the top joins them
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: M5 straps over each macro join its M4 supply to the M6 grid. The
# drop analysis feeds a macro at the middle of each supply pin, so a VSS
# strap and its VDD neighbour straddle that point. pdngen puts the first
# strap's centre at the offset from the macro's edge.
set db [ord::get_db]
foreach master_name $macro_masters {
  set master [$db findMaster $master_name]
  set pin_box [lindex [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry] 0]
  set pin_middle [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set vss_middle [expr {$pin_middle - (0.12 + 0.072) / 2.0}]
  set offset [expr {$vss_middle - floor($vss_middle / $macro_strap_pitch) * $macro_strap_pitch}]
  define_pdn_grid -name macros_$master_name -voltage_domains CORE -macro -cells $master_name -orient {R0 MY MX R180} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid macros_$master_name -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset $offset \
    -starts_with GROUND
  add_pdn_connect -grid macros_$master_name -layers {M4 M5}
  add_pdn_connect -grid macros_$master_name -layers {M5 M6}
}
