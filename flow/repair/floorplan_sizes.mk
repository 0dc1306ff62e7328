# Floorplan sizes

# Written by scripts/floorplan_sizes.py --release 2.1 --write. Change the script, then rerun it.

# lane outline
export RAST_LANE_HEIGHT = 129.6
export RAST_LANE_WIDTH_A = 180.576
export RAST_LANE_WIDTH_B = 167.616
export RAST_NOTCH_WIDTH = 48.384
export RAST_NOTCH_HEIGHT = 23.76

# die
export RAST_DIE_HEIGHT = 294.84
export RAST_DIE_WIDTH_A = 584.928
export RAST_DIE_WIDTH_B = 543.888

# strips and channels
export RAST_STRIP_SOUTH = 11.88
export RAST_SPINE = 11.88
export RAST_STRIP_NORTH = 11.88
export RAST_STRIP_WEST_A = 9.936
export RAST_CHANNEL_1_A = 9.936
export RAST_CHANNEL_2_A = 11.664
export RAST_STRIP_EAST_A = 11.664
export RAST_STRIP_WEST_B = 11.664
export RAST_CHANNEL_1_B = 11.664
export RAST_CHANNEL_2_B = 9.072
export RAST_STRIP_EAST_B = 8.64

# lane origins
export RAST_ROW_Y = 11.88 153.36
export RAST_COLUMN_X_A = 9.936 200.448 392.688
export RAST_COLUMN_X_B = 11.664 190.944 367.632

# monitor keep-out
export RAST_KEEPOUT = 204.714 0 234.714 30

# bumps and the M9 straps under them
export RAST_BUMP_X0 = 12.464
export RAST_BUMP_Y0 = 17.42
export RAST_BUMP_PITCH = 40
export RAST_BUMP_PAD = 16
export RAST_BUMP_STRAP_WIDTH = 3.2

# targets held by the floorplan check
export RAST_CHANNEL_MAX = 12
export RAST_UTILIZATION_A = 60
export RAST_UTILIZATION_B = 65
export RAST_LANE_CELL_AREA = 13350.4
