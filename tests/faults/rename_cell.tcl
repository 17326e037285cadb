# deliberate test fault: renames the first synthesized gate to a name that neither synthesis nor the flow gives, which the cell census must catch
set database [odb::dbDatabase_create]
odb::read_db $database $::env(FINAL_DB)
foreach inst [[[$database getChip] getBlock] getInsts] {
  if {[regexp {^_\d+_$} [$inst getName]]} {
    puts "[$inst getName] ([[$inst getMaster] getName]) renamed misnamed_gate"
    $inst rename misnamed_gate
    break
  }
}
odb::write_db $database $::env(FAULTY_DB)
