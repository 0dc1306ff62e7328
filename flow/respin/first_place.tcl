# Top-level first placement, release 2.0

# Stitch the chains as release 1.0 does, then fix the spare groups at their
# sites, so that the chains and revision B's netlist hold no spare.
source $::env(RAST_TOP_DIR)/first_place.tcl
source $::env(RESPIN_DIR)/spares.tcl
