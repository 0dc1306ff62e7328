# Top-level routing set-up, 1.5 GHz grade

# layer adjustments and the supply grid beside the lanes
source $::env(RAST_TOP_DIR)/grt_prepare.tcl

# Estimate the global routes from the extraction rules that sign-off uses.
# With the platform's layer values the pixel port registers' clock came
# 53 ps after the reference register at FF, against 24 ps after extraction,
# and the repair padded the paths of the pixel readies for the difference.
source $::env(ESTIMATE_RULES_HOOK)
puts "routing: estimates from the extraction rules"

# Pick the reference register of the port budgets again on the global
# routes before the repair. The flow's repair step is wrapped, because the
# step has no hook between the estimate and the repair, and the constraints
# saved by the clock tree stage name the register of placement estimates.
rename ::repair_timing_helper ::repair_timing_of_flow
proc ::repair_timing_helper {args} {
  source $::env(GRADE_FLOW_DIR)/top_constraints.tcl
  ::repair_timing_of_flow {*}$args
}
