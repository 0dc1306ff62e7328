# Top-level layout, revision B

export RAST_REVISION = b
export RAST_REVISION_TAG = B
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
