# Render lane first placement, 1.5 GHz grade

# Stitch the chains as release 1.0 does, then fix the spare groups at their
# sites, so that the chains and revision B's netlist hold no spare.
source $::env(PROJECT_ROOT)/flow/rast_lane/first_place.tcl
source $::env(PROJECT_ROOT)/flow/respin/spares.tcl
