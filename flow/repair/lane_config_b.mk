# Render lane of release 2.1, revision B

include flow/rast_lane/config_b.mk
include flow/repair/lane_config.mk
