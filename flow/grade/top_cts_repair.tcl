# Top-level repair after the clock tree, 1.5 GHz grade

# Read the functional constraints again now that the tree is built, with the
# scan paths timed for hold
source $::env(GRADE_FLOW_DIR)/top_constraints.tcl

# Delay scan_en once at its root, behind the port or the port's buffer, so
# that every scan enable gets the hold margin of top_constraints.tcl from
# these few cells. Repaired at the flops instead, the same margin took
# thousands of hold buffers and raised top A's first global route from 6 to
# 65 tracks over in release 2.0.
set block [ord::get_db_block]
set scan_en_tree [[$block findBTerm scan_en] getNet]
if {[$scan_en_tree isDoNotTouch]} {
  set port_buffer [[lindex [$scan_en_tree getITerms] 0] getInst]
  foreach pin [$port_buffer getITerms] {
    if {[$pin isOutputSignal]} {
      set scan_en_tree [$pin getNet]
    }
  }
}
set scan_en_delays {}
for {set stage 0} {$stage < 3} {incr stage} {
  lappend scan_en_delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$scan_en_tree getName] \
    -buffer_name scan_en_delay]
}
set_dont_touch $scan_en_delays
puts "clock tree: scan_en delayed by [llength $scan_en_delays] buffers on [$scan_en_tree getName]"

# time the tree before repair
estimate_parasitics -placement
puts "clock tree: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -include_internal_latency -digits 1
source $::env(RAST_TOP_DIR)/port_registers.tcl
report_port_clock "before repair, placement estimate"

# repair at both corners
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "clock tree: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}

# Report the clock at the port registers of each edge
report_port_clock "after the clock tree, placement estimate"
