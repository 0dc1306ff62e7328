# Top-level power grid, release 2.1
#
# Release 1.0's grid with more M9 under the bumps. The lanes of
# release 2.1 draw about 114 mW each in the workload, against 65 mW before,
# and on release 1.0's grid the first routed top of revision A dropped 2.83%
# of VDD and 3.06% of VSS against the top's 2.4%. M9 carries no signal, so
# it takes more straps at no cost to routing. M8's straps keep release 1.0's
# width and pitch, which the configuration gives: every trial that changed
# them (a pitch of 5.4 um, or a width of 2 um) placed the top differently and
# missed setup by 32 to 117 ps before the flow's last repair, against about
# 6 ps with M8 as it was.

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel cells: rails, M5 and M6 straps between the lanes
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 over everything, M8 across it, M9 under the bumps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $::env(REPAIR_TOP_M8_WIDTH) \
  -spacing [expr {$::env(REPAIR_TOP_M8_PITCH) / 2.0 - $::env(REPAIR_TOP_M8_WIDTH)}] \
  -pitch $::env(REPAIR_TOP_M8_PITCH) -offset 2.0

# M9: under each pad a group of REPAIR_TOP_M9_STRAPS straps of one net,
# each REPAIR_TOP_M9_WIDTH wide and REPAIR_TOP_M9_STRAP_PITCH apart between
# centres, centred on the pad, VDD's groups at the bump origin and VSS's
# half a bump pitch east. One strap as wide as the pad would break the kit's
# maximum M9 width of 2 um. Each group is one set of straps of one net,
# because the grid generator drops a strap of a set of its own whose gap to
# its neighbour is not wider than the strap. Run them from die edge to die
# edge: left to end at their last M8 crossing, the VDD straps stop 2 um short
# of the bottom row of VDD bumps.
set m9_width $::env(REPAIR_TOP_M9_WIDTH)
set m9_count $::env(REPAIR_TOP_M9_STRAPS)
set m9_step $::env(REPAIR_TOP_M9_STRAP_PITCH)
set m9_first [expr {$::env(RAST_BUMP_X0) - ($m9_count - 1) / 2.0 * $m9_step}]
foreach {net shift} {VDD 0.0 VSS 0.5} {
  add_pdn_stripe -grid top -layer M9 -width $m9_width -nets [lrepeat $m9_count $net] \
    -spacing [expr {$m9_step - $m9_width}] -pitch $::env(RAST_BUMP_PITCH) \
    -offset [expr {$m9_first + $shift * $::env(RAST_BUMP_PITCH)}] -extend_to_boundary
}

# Space the M6-M7 and M8-M9 cuts wider than the grid's default, which breaks
# the via spacing rules of the kit.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: M7 drops onto their M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rast_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

puts "power grid: M5/M6 in the channels, M7 over the lanes, M8 of $::env(REPAIR_TOP_M8_WIDTH) um at $::env(REPAIR_TOP_M8_PITCH) um, M9 of $m9_count straps of $m9_width um under each pad"
