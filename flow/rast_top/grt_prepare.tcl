# Top-level routing set-up

# Give the global router more of M2, M4 and M6. Horizontal wires can run only
# in the strips and the spine, because the lanes take M1 to M6.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.25
puts "routing: layer adjustments M2 0.15, M4 and M6 0.05, vertical layers 0.25"

# mend the supply grid beside the lanes
source $::env(RAST_TOP_DIR)/notch_grid.tcl
