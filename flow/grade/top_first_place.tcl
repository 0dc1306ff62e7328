# Top-level first placement, 1.5 GHz grade

# Stitch the chains as release 1.0 does, then fix the spare groups at their
# sites, the ring node's beside the node, so that the chains and revision B's
# netlist hold no spare.
source $::env(RAST_TOP_DIR)/first_place.tcl
source $::env(GRADE_FLOW_DIR)/top_ring_spares.tcl
