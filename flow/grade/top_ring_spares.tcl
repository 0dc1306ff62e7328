# Spare groups beside the ring node

# Move the sites of the ring node's groups from under the ring pins to the
# node's own cells, as the first placement left them, so that a fix of the
# node has whole groups within reach in both revisions. The other groups
# keep the sites that cover the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Revision B keeps A's chains and makes no first pass, so spread its cells
# once by wire length alone to find the node.
if {!$::env(SCAN_INSERT)} {
  puts "spare: first pass to find the ring node"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
set node_x 0.0
set node_y 0.0
set node_cells 0
foreach inst [$block getInsts] {
  if {![string match "u_ring_node.*" [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set node_x [expr {$node_x + $x}]
  set node_y [expr {$node_y + $y}]
  incr node_cells
}
if {$node_cells == 0 || ($node_x == 0 && $node_y == 0)} {
  error "spare: no cell of u_ring_node is placed"
}
set node_x [expr {$node_x / $node_cells / double($dbu)}]
set node_y [expr {$node_y / $node_cells / double($dbu)}]
puts [format "spare: ring node of %d cells centred at (%.1f, %.1f) um" $node_cells $node_x $node_y]

# Write the moved sites into a copy of the spare list beside the results.
set moved_list $::env(RESULTS_DIR)/spare_list_ring.json
exec python3 -c {
import json, sys
spares = json.load(open(sys.argv[1]))
x, y, offset = (float(value) for value in sys.argv[3:6])
groups = spares["ring_groups"]
for number, group in enumerate(groups):
    spares["sites"][group] = [round(x + (number - (len(groups) - 1) / 2) * 2 * offset, 3), round(y, 3)]
json.dump(spares, open(sys.argv[2], "w"), indent=1)
} $::env(SPARE_LIST) $moved_list $node_x $node_y $::env(RING_SPARE_OFFSET) >@stdout 2>@stderr
set ::env(SPARE_LIST) $moved_list
source $::env(RESPIN_DIR)/spares.tcl
