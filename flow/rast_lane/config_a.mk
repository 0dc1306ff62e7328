# Render lane, revision A

include flow/rast_lane/config.mk

export LANE_REVISION = a
export LANE_WIDTH = $(RAST_LANE_WIDTH_A)
export PLACE_DENSITY = 0.68

# Swap and stitch the scan flops here. The netlist after the stitch is
# written to rast_lane_scan.v for revision B.
export SCAN_INSERT = 1
