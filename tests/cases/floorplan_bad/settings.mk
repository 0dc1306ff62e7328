# Bad top-level settings

export RAST_LANE_PLACES = u_lane0 north 0 u_lane1 north 1 u_lane2 north 2 \
                          u_lane3 south 0 u_lane4 south 1 u_lane5 south 2
export MAX_ROUTING_LAYER = M8
