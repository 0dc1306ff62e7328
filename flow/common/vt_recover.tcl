# Threshold voltage recovery

# count logic and SLVT cells
proc vt_recover_count {block} {
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      continue
    }
    incr logic
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $logic]
}

# Find the worst setup slack that a swap can touch: the paths through the
# cell, and through the cells that it drives, whose output slew follows the
# worst slew at any input. The drivers of its inputs are left out, because an
# LVT cell of this library has no more input capacitance than its SLVT twin,
# so they only get faster. Pins on clock nets are left out too.
proc vt_recover_slack {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend pins [sta::db_to_sta_pin $term]
    if {![$term isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins [sta::db_to_sta_pin $output]
        }
      }
    }
  }
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# report share and timing
proc vt_recover_report {label slvt logic} {
  puts [format "vt recovery: %s, SLVT %.2f%% (%d of %d cells), setup WNS %.1f TNS %.1f, hold WNS %.1f, %d hold misses" \
    $label [expr {100.0 * $slvt / $logic}] $slvt $logic [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count min]]
}

# swap SLVT cells to LVT twins, most slack first
proc vt_recover {target margin} {
  set started [clock seconds]
  set db [ord::get_db]
  set block [ord::get_db_block]

  # measure share and timing before the swaps
  lassign [vt_recover_count $block] slvt logic
  if {$logic == 0} {
    puts "vt recovery: no logic cells"
    return
  }
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
  set hold_misses [sta::endpoint_violation_count min]
  set slew_misses [sta::max_slew_violation_count]
  set load_misses [sta::max_capacitance_violation_count]
  vt_recover_report "before, target $target%" $slvt $logic
  set goal [expr {int(floor($target * $logic / 100.0))}]
  if {$slvt <= $goal} {
    puts "vt recovery: nothing to do"
    return
  }

  # Pair each SLVT master with the LVT twin of the same outline, pins and
  # metal obstructions. The twins differ only in their implant layers, so a
  # routed cell takes its twin without new wires.
  set twins [dict create]
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      if {![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} twin_name]} {
        continue
      }
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL" || [llength [get_lib_cells -quiet */$twin_name]] == 0} {
        continue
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
      if {[lindex $shapes 0] eq [lindex $shapes 1]} {
        dict set twins [$master getName] $twin
      }
    }
  }

  # Leave out every cell on a clock net, registers too, because a swap there
  # moves the clock arrival of paths that the slack of the cell does not show.
  set candidates {}
  foreach inst [$block getInsts] {
    if {![dict exists $twins [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set clock 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend candidates $inst
    }
  }

  # Hold every path that a swap touches at the margin or at the worst slack
  # before the swaps, whichever is higher, so a failing path is never touched.
  set floor [expr {max($setup_before, $margin)}]
  puts [format "vt recovery: %d SLVT cells may swap, each path through them kept at %.1f or more" \
    [llength $candidates] $floor]

  set rejected [dict create]
  set batch_size [expr {$slvt - $goal}]
  set round 0
  while {$slvt > $goal} {
    incr round

    # rank the remaining cells, most slack first
    set ranked {}
    foreach inst $candidates {
      if {[dict exists $rejected $inst] || ![dict exists $twins [[$inst getMaster] getName]]} {
        continue
      }
      set master [$inst getMaster]
      set slack [vt_recover_slack $inst]
      if {$slack > $floor} {
        lappend ranked [list $inst $slack $master]
      }
    }
    if {[llength $ranked] == 0} {
      puts "vt recovery: no cell left with slack above $floor"
      break
    }
    set count [expr {min($batch_size, $slvt - $goal)}]
    set batch [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$count - 1}]]

    # swap the batch to LVT
    foreach item $batch {
      lassign $item inst slack master
      $inst swapMaster [dict get $twins [$master getName]]
    }

    # take back swaps under the floor, least slack first
    set kept {}
    foreach item [lsort -real -increasing -index 1 $batch] {
      lassign $item inst slack master
      if {[vt_recover_slack $inst] < $floor} {
        $inst swapMaster $master
        dict set rejected $inst 1
      } else {
        lappend kept $item
      }
    }

    # Take back a round that hurt timing elsewhere. The worst slack may move
    # by up to 0.01 ps through the slew that a swapped cell passes on to
    # gates two stages further.
    set setup_now [sta::worst_slack -max]
    if {$setup_now < $setup_before - 0.01
        || [sta::worst_slack -min] < min($hold_before, 0.0)
        || [sta::endpoint_violation_count min] > $hold_misses
        || [sta::max_slew_violation_count] > $slew_misses
        || [sta::max_capacitance_violation_count] > $load_misses} {
      foreach item $kept {
        lassign $item inst slack master
        $inst swapMaster $master
        if {[llength $kept] == 1} {
          dict set rejected $inst 1
        }
      }
      set batch_size [expr {max(1, [llength $kept] / 2)}]
      puts [format "vt recovery: round %d taken back, %d swaps lowered the worst slack to %.1f or added a miss" \
        $round [llength $kept] $setup_now]
      continue
    }

    set slvt [expr {$slvt - [llength $kept]}]
    set batch_size [expr {$slvt - $goal}]
    puts [format "vt recovery: round %d, %d of %d swaps kept, SLVT %.2f%%, setup WNS %.1f" \
      $round [llength $kept] [llength $batch] [expr {100.0 * $slvt / $logic}] $setup_now]
  }

  # measure share and timing after the swaps
  lassign [vt_recover_count $block] slvt logic
  vt_recover_report "after" $slvt $logic
  puts "vt recovery: [expr {[clock seconds] - $started}] s"
}
