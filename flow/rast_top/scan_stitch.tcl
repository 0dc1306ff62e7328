# Top-level scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 8
set ring_chain 8
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5}
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# Return the net on PIN_NAME of INST, making one if the pin is open.
proc output_net {block inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin_name}_scan"]
    $iterm connect $net
  }
  return $net
}

# Move an input pin from whatever drives it (a tie cell) onto NET, and drop
# the tie cell once it drives nothing.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}

# Sort the scan flops by clock domain, with their placed centres
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[[$inst findITerm CLK] getNet] getName] eq "ring_clk"} {
    lappend ring_flops $entry
  } else {
    lappend core_flops $entry
  }
}
puts "scan: [llength $core_flops] core and [llength $ring_flops] ring flops"

# Cut the core flops into vertical stripes of equal count, one a chain, each
# run down its west half and back up its east half, so that every segment
# starts and ends toward the north edge.
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
set segments {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lrange $by_x [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
  lappend segments [lmap entry [concat $down $up] {lindex $entry 0}]
}
lappend segments [lmap entry [lsort -integer -index 1 $ring_flops] {lindex $entry 0}]

set clock_net [[$block findBTerm clk] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain flops lanes"
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  # the top's own segment
  set segment [lindex $segments $chain]
  foreach flop $segment {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop QN]
  }

  # Core chains then pass lanes 0 to 5, with a lockup latch, open while the
  # clock is low, between each lane and the next.
  set lane_count 0
  if {$chain < $core_chains} {
    foreach lane $lanes {
      set lane_inst [$block findInst $lane]
      if {$lane_count > 0} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lane"]
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect $previous
        set previous [output_net $block $latch Q]
      }
      reconnect [$lane_inst findITerm "scan_in\[$chain\]"] $previous
      set previous [output_net $block $lane_inst "scan_out\[$chain\]"]
      incr lane_count
    }
  }

  # Move scan_out from its tie cell to the end of the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "$chain [llength $segment] $lane_count"
  puts "scan: chain $chain has [llength $segment] top flops and $lane_count lanes"
}
close $report
