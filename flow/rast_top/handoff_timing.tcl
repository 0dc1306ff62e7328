# Routed level timing reports for the hand-off

# Load one corner, the level's routed database and its extracted wires,
# then one mode's constraints with the clocks propagated.
set check $::env(REPORT_CHECK)
foreach lib $::env(REPORT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(REPORT_DATABASE)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# summary, then the worst endpoints and the worst path in full
set delay [dict get {setup max hold min} $check]
puts "timing: $::env(REPORT_LEVEL), $::env(REPORT_MODE) mode, $check at $::env(REPORT_CORNER),\
  [file tail $::env(REPORT_DATABASE)] with [file tail $::env(REPORT_SPEF)]"
report_worst_slack -$delay -digits 1
if {$check eq "setup"} {
  report_tns -digits 1
}
report_check_types -[dict get {setup max_delay hold min_delay} $check] -digits 1
report_checks -path_delay $delay -group_path_count 20 -format end -digits 1
report_checks -path_delay $delay -fields {fanout cap slew} -digits 1
report_clock_skew -$check -digits 1
