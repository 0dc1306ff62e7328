# Scan chain stitch

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
puts "scan: stitching $flop_count flops into $chain_count chains"

# Cut the block into vertical stripes of equal flop count, one a chain. Each
# chain runs down the west half of its stripe and back up the east half, so
# that it starts and ends near the scan pins on the north edge.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
  lappend chains [lmap entry [concat $down $up] { lindex $entry 0 }]
}

# Return the net on PIN_NAME of INST, making one if the pin is open.
proc output_net {block inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain length first last"
set chain 0
foreach members $chains {
  # scan_in feeds the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }

  # each flop's QN feeds the next flop's SI
  foreach flop $members {
    [$flop findITerm SI] connect $previous_net
    set previous_net [output_net $block $flop QN]
  }

  # Move scan_out from its tie cell to the last flop, and drop the tie cell
  # once it drives nothing.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "$chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  puts "scan: chain $chain has [llength $members] flops"
  incr chain
}
close $report
