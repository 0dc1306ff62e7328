# Render lane of release 2.1, revision B

include flow/rast_lane/config_b.mk
include flow/repair/lane_config.mk

# the lane cells that the block's flat timing found short (make
# repair-flat-lift), lifted to SL after the lane's own lift
export LANE_FLAT_LIFT = $(PROJECT_ROOT)/flow/repair/lane_flat_lift_b.txt
