# Top-level layout of release 2.0, revision A

export RAST_REVISION = a
export RAST_REVISION_TAG = A
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Swap and stitch the scan flops here. The netlist after the stitch is
# written to rast_top_scan.v for revision B.
export SCAN_INSERT = 1
