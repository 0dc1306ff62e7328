# Floorplan sizes

# Written by scripts/floorplan_sizes.py --write. Change the script, then rerun it.

# lane outline
export RAST_LANE_HEIGHT = 104.76
export RAST_LANE_WIDTH_A = 150.336
export RAST_LANE_WIDTH_B = 139.536
export RAST_NOTCH_WIDTH = 48.384
export RAST_NOTCH_HEIGHT = 23.76

# die
export RAST_DIE_HEIGHT = 245.16
export RAST_DIE_WIDTH_A = 491.616
export RAST_DIE_WIDTH_B = 457.056

# strips and channels
export RAST_STRIP_SOUTH = 11.88
export RAST_SPINE = 11.88
export RAST_STRIP_NORTH = 11.88
export RAST_STRIP_WEST_A = 8.64
export RAST_CHANNEL_1_A = 8.64
export RAST_CHANNEL_2_A = 11.664
export RAST_STRIP_EAST_A = 11.664
export RAST_STRIP_WEST_B = 9.504
export RAST_CHANNEL_1_B = 9.504
export RAST_CHANNEL_2_B = 9.504
export RAST_STRIP_EAST_B = 9.936

# lane origins
export RAST_ROW_Y = 11.88 128.52
export RAST_COLUMN_X_A = 8.64 167.616 329.616
export RAST_COLUMN_X_B = 9.504 158.544 307.584

# monitor keep-out
export RAST_KEEPOUT = 172.044 0 202.044 30

# bumps and the M9 straps under them
export RAST_BUMP_X0 = 15.808
export RAST_BUMP_Y0 = 12.58
export RAST_BUMP_PITCH = 40
export RAST_BUMP_PAD = 16
export RAST_BUMP_STRAP_WIDTH = 3.2

# targets held by the floorplan check
export RAST_CHANNEL_MAX = 12
export RAST_UTILIZATION_A = 60
export RAST_UTILIZATION_B = 65
export RAST_LANE_CELL_AREA = 8739.3
