# Top-level global route report

# Judge the top here, before detailed routing. The global router stops with
# an error on overflow, and setup should be nearly met at SS.
puts "global route: after repair, with global route parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
  puts "global route: corner $corner"
  report_check_types -max_delay -min_delay -corner $corner -digits 1
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_clock_skew -digits 1
