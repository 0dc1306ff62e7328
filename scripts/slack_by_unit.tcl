# Setup endpoints of a layout at a changed clock period
#
# Reads either the layout and the SS parasitics that a sign-off run wrote
# (SIGNOFF_DIR), or a flow database (DB) with parasitics estimated from
# placement and the platform's wire resistance and capacitance, then the
# slow libraries and the constraints of the functional mode with every
# figure equal to OLD_PERIOD (ps), the core clock's period and the bounds
# equal to it, replaced by PERIOD. Writes one line for each endpoint whose
# slack is below SLACK_MAX (ps): slack, endpoint, startpoint, the cells of
# the data path and its arrival, in the libraries' unit. Run with openroad
# on a sign-off run, or with the layout tool on its own database:
#   SIGNOFF_DIR=build/spare/signoff/rast_lane-a LIBS="..." SDC=constraints/rast_lane_func.sdc \
#   OLD_PERIOD=740.7 PERIOD=666.6 SLACK_MAX=0 OUT=ends.tsv \
#   openroad -no_splash -no_init -threads 4 -exit scripts/slack_by_unit.tcl
# OLD_PERIOD and PERIOD may be equal, which keeps the constraints as they are.
# scripts/slack_by_unit.py groups the lines by unit.
foreach name {LIBS SDC OLD_PERIOD PERIOD SLACK_MAX OUT} {
  if {![info exists ::env($name)]} {
    puts "slack_by_unit: $name is not set"
    exit 1
  }
}
if {[info exists ::env(DB)]} {
  set inputs [list $::env(DB)]
} elseif {[info exists ::env(SIGNOFF_DIR)]} {
  set dir $::env(SIGNOFF_DIR)
  set inputs [list $dir/layout/final.odb $dir/parasitics/SS.spef]
} else {
  puts "slack_by_unit: neither SIGNOFF_DIR nor DB is set"
  exit 1
}
foreach file [list {*}$inputs {*}$::env(SDC) {*}$::env(LIBS)] {
  if {![file exists $file]} {
    puts "slack_by_unit: $file is missing"
    exit 1
  }
}
suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  read_db $dir/layout/final.odb
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $dir/parasitics/SS.spef] 1]
  read_spef $dir/parasitics/SS.spef
  sta::set_path_divider /
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
# each constraint file with the old period replaced where it stands as a number
set count 0
foreach sdc $::env(SDC) {
  set in [open $sdc]
  set text [read $in]
  close $in
  set replaced [regsub -all "(\[ \t\])$::env(OLD_PERIOD)(\[ \t\n\])" $text "\\1$::env(PERIOD)\\2" text]
  puts "slack_by_unit: $sdc: $replaced figures of $::env(OLD_PERIOD) replaced by $::env(PERIOD)"
  incr count $replaced
  set copy $::env(OUT).[file tail $sdc]
  set copy_file [open $copy w]
  puts $copy_file $text
  close $copy_file
  source $copy
}
if {$count == 0 && $::env(OLD_PERIOD) ne $::env(PERIOD)} {
  puts "slack_by_unit: no period of $::env(OLD_PERIOD) in the constraints"
  exit 1
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {[info exists ::env(DB)]} {
  # SPEF names the routed database's parasitics; ESTIMATE = global_routing
  # reads the database's global routes
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX)]
set out [open $::env(OUT) w]
puts $out "slack_ps\tendpoint\tstartpoint\tcells\tarrival_ps"
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  # the cells of the data path, from the startpoint to the endpoint
  set cells 0
  set counting 0
  set points [get_property $end points]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start} {
      set counting 1
    }
    if {$counting && ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      incr cells
    }
  }
  puts $out [format "%.1f\t%s\t%s\t%d\t%.1f" [expr {[$end slack] * 1e12}] $stop $start $cells \
    [get_property [lindex $points end] arrival]]
}
close $out
puts "slack_by_unit: [llength $ends] endpoints below $::env(SLACK_MAX) ps written to $::env(OUT)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full -digits 1
