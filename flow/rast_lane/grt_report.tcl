# Render lane global route report

# Judge the lane here, before detailed routing. The global router stops with
# an error on overflow, and setup should be nearly met.
puts "global route: after repair, with global route parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_clock_skew -digits 1
