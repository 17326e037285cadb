# Sign-off takes the registers at the ends of the scan chains as port
# registers in every mode, since the scan ports carry port delays. Of the
# second and third passes' port-register misses, all but one were such
# chain ends, which the balance did not see.
proc scan_end_registers {} {
  set cells {}
  set inputs [get_ports -quiet scan_in*]
  if {[llength $inputs]} {
    lappend cells {*}[sta::get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs timing]
  }
  set outputs [get_ports -quiet scan_out*]
  if {[llength $outputs]} {
    lappend cells {*}[sta::get_fanin -to $outputs -startpoints_only -only_cells -flat -trace_arcs timing]
  }
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} continue
    dict set found [$inst getName] $inst
  }
  return [dict values $found]
}

# by name, as the functional ones, and each once
rename port_balance_registers functional_port_registers
proc port_balance_registers {} {
  set found {}
  foreach inst [concat [functional_port_registers] [scan_end_registers]] {
    dict set found [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}
