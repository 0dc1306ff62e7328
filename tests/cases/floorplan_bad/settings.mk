# Bad top-level settings

# floorplan sizes of the layout in top.def
export RAST_LANE_HEIGHT = 115.56
export RAST_LANE_WIDTH_A = 165.024
export RAST_NOTCH_WIDTH = 48.384
export RAST_NOTCH_HEIGHT = 23.76
export RAST_DIE_HEIGHT = 266.76
export RAST_DIE_WIDTH_A = 537.408
export RAST_ROW_Y = 11.88 139.32
export RAST_COLUMN_X_A = 9.504 184.032 360.72
export RAST_KEEPOUT = 188.082 0 218.082 30
export RAST_CHANNEL_MAX = 12
export RAST_BUMP_X0 = 8.704
export RAST_BUMP_Y0 = 13.38
export RAST_BUMP_PITCH = 40
export RAST_BUMP_PAD = 16

# lanes and routing
export RAST_LANE_PLACES = u_lane0 north 0 u_lane1 north 1 u_lane2 north 2 \
                          u_lane3 south 0 u_lane4 south 1 u_lane5 south 2
export MAX_ROUTING_LAYER = M8
