# Top-level layout settings, release 2.0

export RESPIN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Release 1.0's settings and scripts, with the changes below
include $(RESPIN_DIR)/../rast_top/config.mk

# placement: the merge held in the east strip with its logic, and the spare
# groups fixed at their sites after the scan stitch
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RESPIN_DIR)/place_prepare.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RESPIN_DIR)/first_place.tcl

# clock tree: scan inputs repaired with a hold margin of their own
export POST_CTS_TCL = $(RESPIN_DIR)/cts_repair.tcl
