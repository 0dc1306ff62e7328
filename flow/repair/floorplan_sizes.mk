# Floorplan sizes

# Written by scripts/floorplan_sizes.py --release 2.1 --write. Change the script, then rerun it.

# lane outline
export RAST_LANE_HEIGHT = 142.56
export RAST_LANE_WIDTH_A = 197.856
export RAST_LANE_WIDTH_B = 183.168
export RAST_NOTCH_WIDTH = 52.272
export RAST_NOTCH_HEIGHT = 23.76

# die
export RAST_DIE_HEIGHT = 320.76
export RAST_DIE_WIDTH_A = 637.632
export RAST_DIE_WIDTH_B = 592.704

# strips and channels
export RAST_STRIP_SOUTH = 11.88
export RAST_SPINE = 11.88
export RAST_STRIP_NORTH = 11.88
export RAST_STRIP_WEST_A = 10.368
export RAST_CHANNEL_1_A = 10.368
export RAST_CHANNEL_2_A = 11.664
export RAST_STRIP_EAST_A = 11.664
export RAST_STRIP_WEST_B = 11.232
export RAST_CHANNEL_1_B = 11.232
export RAST_CHANNEL_2_B = 10.368
export RAST_STRIP_EAST_B = 10.368

# lane origins
export RAST_ROW_Y = 11.88 166.32
export RAST_COLUMN_X_A = 10.368 218.592 428.112
export RAST_COLUMN_X_B = 11.232 205.632 399.168

# monitor keep-out
export RAST_KEEPOUT = 223.182 0 253.182 30

# bumps and the M9 straps under them
export RAST_BUMP_X0 = 8.816
export RAST_BUMP_Y0 = 10.38
export RAST_BUMP_PITCH = 40
export RAST_BUMP_PAD = 16
export RAST_BUMP_STRAP_WIDTH = 3.2

# targets held by the floorplan check
export RAST_CHANNEL_MAX = 12
export RAST_UTILIZATION_A = 60
export RAST_UTILIZATION_B = 65
export RAST_LANE_CELL_AREA = 16149.9
