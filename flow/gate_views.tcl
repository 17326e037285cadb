# The kit's clock gate views put a when condition on the GCLK fall arc, and
# OpenSTA then passes no rising edge through a gate whose ENA or SE is held
# at 1, which leaves every register behind a gate untimed in the shift mode.
# The standard cells of one corner are read with their sequential views
# copied into folder without that condition, as sign-off reads them. The
# result is an error text, empty when the views were read.
proc read_ungated_cell_views {platform corner folder} {
  file mkdir $folder
  foreach flavor {RVT LVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file $flavor $corner]
    }
    set name asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    set stream [open $platform/lib/NLDM/$name]
    set text [read $stream]
    close $stream
    set gates [regexp -all {\n\s*cell \(ICG} $text]
    set conditions [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$gates == 0 || $conditions != $gates} {
      return "$name has $gates clock gates and $conditions conditional GCLK arcs"
    }
    set stream [open $folder/$name w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $folder/$name
  }
  return {}
}
