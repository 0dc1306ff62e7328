# Render lane of release 2.1, revision A

include flow/rast_lane/config_a.mk
include flow/repair/lane_config.mk
