# Threshold voltage boost of a routed lane's last setup misses

# Swap the cells of every path under the margin, its registers too, from the
# L and R flavours to the SL twin of the same outline, pins and metal, so that
# no wire changes. A swap that takes any path from the cell, or any path that
# a swapped register launches, under the hold margin is taken back.
proc vt_boost_hold_slack {inst} {
  set worst 1e30
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $term] slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_boost_twin {db master} {
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    return NULL
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */$twin_name]] == 0} {
    return NULL
  }
  set shapes {}
  foreach cell [list $master $twin] {
    set outline [list [$cell getWidth] [$cell getHeight]]
    foreach term [$cell getMTerms] {
      set box [$term getBBox]
      lappend outline [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach box [$cell getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] in {ROUTING CUT}} {
        lappend outline [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    lappend shapes $outline
  }
  if {[lindex $shapes 0] ne [lindex $shapes 1]} {
    return NULL
  }
  return $twin
}

proc vt_boost {setup_margin hold_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set hold_floor [expr {min($hold_margin, [sta::worst_slack -min])}]
  puts [format "vt boost: before, setup WNS %.1f TNS %.1f, hold WNS %.1f, setup margin %.1f, hold kept at %.1f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $setup_margin $hold_floor]
  set swapped [dict create]
  set refused [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack]
    set swaps 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set term [sta::sta_to_db_pin [get_property $point pin]]
        if {$term eq "NULL" || [catch {$term getInst} inst]} {
          continue
        }
        set name [$inst getName]
        if {[dict exists $swapped $name] || [dict exists $refused $name] || [[$inst getMaster] isBlock]} {
          continue
        }
        set master [$inst getMaster]
        set twin [vt_boost_twin $db $master]
        if {$twin eq "NULL"} {
          dict set refused $name 1
          continue
        }
        $inst swapMaster $twin
        if {[vt_boost_hold_slack $inst] < $hold_floor || [sta::worst_slack -min] < $hold_floor} {
          $inst swapMaster $master
          dict set refused $name 1
        } else {
          dict set swapped $name [$master getName]
          incr swaps
        }
      }
    }
    puts [format "vt boost: round %d, %d paths under %.1f ps, %d cells to SL, setup WNS %.1f" \
      $round [llength $paths] $setup_margin $swaps [sta::worst_slack -max]]
    if {$swaps == 0} {
      break
    }
  }
  lassign [vt_recover_count $block] slvt logic
  puts [format "vt boost: after, %d cells to SL, SLVT %.2f%% (%d of %d cells), setup WNS %.1f TNS %.1f, hold WNS %.1f, %d hold misses" \
    [dict size $swapped] [expr {100.0 * $slvt / $logic}] $slvt $logic [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count min]]
  set listing [open $::env(REPORTS_DIR)/vt_boost.txt w]
  dict for {name master} $swapped {
    puts $listing "$name $master"
  }
  close $listing
}

# Swap the cells that a list names to their SL twins, with the hold guard of
# vt_boost. Each line of the list holds one instance name of the lane; lines
# that start with # are comments. A name that the lane does not hold, or a
# cell without a twin of the same outline, pins and metal, stops the step,
# since the list was written from another netlist.
proc vt_lift_listed {list_file hold_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set source [open $list_file]
  set names {}
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $source
  set hold_floor [expr {min($hold_margin, [sta::worst_slack -min])}]
  puts [format "vt lift: %d cells listed in %s, setup WNS %.1f, hold WNS %.1f, hold kept at %.1f" \
    [llength $names] $list_file [sta::worst_slack -max] [sta::worst_slack -min] $hold_floor]
  set swapped 0
  set kept 0
  set refused 0
  set listing [open $::env(REPORTS_DIR)/vt_lift.txt w]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "vt lift: the lane holds no cell $name"
      exit 1
    }
    set master [$inst getMaster]
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr kept
      continue
    }
    set twin [vt_boost_twin $db $master]
    if {$twin eq "NULL"} {
      puts "vt lift: $name ([$master getName]) has no SL twin of the same outline"
      exit 1
    }
    $inst swapMaster $twin
    if {[vt_boost_hold_slack $inst] < $hold_floor || [sta::worst_slack -min] < $hold_floor} {
      $inst swapMaster $master
      incr refused
      puts $listing "$name [$master getName] kept, for hold"
    } else {
      incr swapped
      puts $listing "$name [$master getName]"
    }
  }
  close $listing
  puts [format "vt lift: %d cells to SL, %d already SL, %d kept for hold, setup WNS %.1f, hold WNS %.1f" \
    $swapped $kept $refused [sta::worst_slack -max] [sta::worst_slack -min]]
}
