# Render lane first placement

# Spread the cells once by wire length alone, to learn where the flops sit,
# then stitch the chains before the timing-driven placement. Revision B
# keeps the chains of revision A's netlist and skips this pass.
if {$::env(SCAN_INSERT)} {
  puts "placement: first pass for the scan chain order"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

  source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
  source $::env(PROJECT_ROOT)/flow/common/scan_netlist.tcl
}
