# Render lane, revision A

include flow/rast_lane/config.mk

export LANE_REVISION = a
export LANE_WIDTH = $(RAST_LANE_WIDTH_A)
export PLACE_DENSITY = 0.68
