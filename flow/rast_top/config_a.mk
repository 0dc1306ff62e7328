# Top-level layout, revision A

export RAST_REVISION = a
export RAST_REVISION_TAG = A
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
