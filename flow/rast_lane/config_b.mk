# Render lane, revision B

include flow/rast_lane/config.mk

export LANE_REVISION = b
export LANE_WIDTH = $(RAST_LANE_WIDTH_B)
export PLACE_DENSITY = 0.72

# Start from revision A's scan-inserted netlist and keep its chains.
export SCAN_INSERT = 0
