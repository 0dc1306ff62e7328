# Top-level layout of release 2.0, revision B

export RAST_REVISION = b
export RAST_REVISION_TAG = B
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Start from revision A's scan-inserted netlist and keep its chains.
export SCAN_INSERT = 0

# Leave the south half of channel 2 free. Revision B's east strip has about
# 434 signal tracks across its south end, too few for the three southern
# pixel streams and the merge, so the stream of u_lane3 reaches its pins
# through channel 2 and the spine.
export RESPIN_FREE_CHANNELS = 2:south
