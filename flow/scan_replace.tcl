# Every DFFHQN becomes the SDFH of the same drive and flavor, keeping its
# instance name, with SE on scan_en. SI stays open until the chains are
# stitched after global placement. The reset synchronizers' DFFASRHQN have no
# scan twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr replaced
}

# no other flop is left
set remaining {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[regexp {^(SDFH|DFFASRHQN|ICG)} [$master getName]]} continue
  lappend remaining "[$inst getName] ([$master getName])"
}
if {[llength $remaining]} {
  utl::error FLW 10 "flops without a scan twin: [join $remaining {, }]"
}
utl::info FLW 11 "replaced $replaced flops by scan flops"
