# Top-level layout, revision B

export RAST_REVISION = b
export RAST_REVISION_TAG = B
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Start from revision A's scan-inserted netlist and keep its chains.
export SCAN_INSERT = 0
