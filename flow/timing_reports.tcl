# worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt

# loops that must close in one cycle, each on its own
dict for {name pattern} $loop_registers {
  set registers [get_cells $pattern]
  report_checks -path_delay max -from $registers -to $registers -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/$name.txt
}

report_tns -digits 1 > $reports/tns.txt
report_wns -digits 1 >> $reports/tns.txt
report_worst_slack -min -digits 1 >> $reports/tns.txt
report_cell_usage -verbose -file $reports/cell_usage.txt
