# Render lane of the 1.5 GHz grade, revision B

include flow/rast_lane/config_b.mk
include flow/grade/lane_config.mk
