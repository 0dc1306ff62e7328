# Top-level layout of release 2.1, revision B

REPAIR_TOP_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REPAIR_TOP_CONFIG_DIR)/../respin/config_b.mk
include $(REPAIR_TOP_CONFIG_DIR)/top_config.mk

# Channel 2 and the east strip of release 2.1's revision B are 9.072 and
# 8.64 um wide, 17.7 um together against 19.4 um in release 2.0's revision B
# and 23.3 um in revision A. At release 1.0's adjustments the first global
# route overflowed by 695 tracks in channel 2, where the spine slice of
# column 2 meets the spine, and by 299 in the east strip's north half, most
# of it on M3, and stopped. M7 runs over the lanes, which stop at M6, and was
# 3.9% used, so give the global router more of the vertical layers.
export REPAIR_TOP_VERTICAL_ADJUSTMENT = 0.1
