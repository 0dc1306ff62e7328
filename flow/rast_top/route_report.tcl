# Top-level detailed route report

set report_file $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if {[file exists $report_file]} {
  set report [open $report_file]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
puts "detailed route: $violations violations left by the router"
