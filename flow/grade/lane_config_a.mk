# Render lane of the 1.5 GHz grade, revision A

include flow/rast_lane/config_a.mk
include flow/grade/lane_config.mk
