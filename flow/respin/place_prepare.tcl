# Top-level placement set-up, release 2.0

source $::env(RAST_TOP_DIR)/spine_density.tcl
source $::env(RESPIN_DIR)/channel_density.tcl
