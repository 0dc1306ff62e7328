# Routed top timing view and abstract

# Load the libraries of one corner only, the lanes' view of that corner
# among them. A view written with several corners loaded takes the slow
# clock-to-output at every corner.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
puts "views: corner $corner from $::env(VIEW_DATABASE)"
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

# Write the view constraints: the functional ones without the port drivers,
# with scan_en free and the scan chains timed, as the repair after the clock
# tree reads them. write_timing_model would count the driving cell of clk
# into every arc.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set dropped {^(set_driving_cell|set_case_analysis .*scan_en|set_false_path .*scan_(in|out))}
set kept {}
set comments {}
foreach line $lines {
  if {[string match "#*" $line]} {
    lappend comments $line
    continue
  }
  # Drop a line together with the comment above it.
  if {![regexp $dropped $line]} {
    lappend kept {*}$comments $line
  }
  set comments {}
}
set view_sdc $out/rast_top_view.sdc
set copy [open $view_sdc.$corner w]
puts $copy "# Written by flow/rast_top/handoff_views.tcl from $::env(VIEW_SDC), with scan_en free,"
puts $copy "# the scan chains timed and no port drivers"
puts $copy [join $kept "\n"]
close $copy
file rename -force $view_sdc.$corner $view_sdc

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Write the view and mark it as resting on the tile buffers' typical view.
set liberty $out/rast_top_$corner.lib
write_timing_model -library_name rast_top_$corner $liberty
set note "Timing model of the routed rast_top at $corner. The lanes' arcs rest on the tile buffers' typical-only view, derated by 10%, so figures through them are estimates."
set stream [open $liberty]
set text [read $stream]
close $stream
if {[regsub {comment : "";} $text "comment : \"$note\";" text] != 1} {
  puts "views: no empty comment found in $liberty to carry the note"
  exit 1
}
set stream [open $liberty w]
puts -nonewline $stream $text
close $stream
puts "views: wrote $liberty"

# The abstract is written once, and cut to the hand-off's layers after.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_WORK)/rast_top_abstract.lef
  puts "views: wrote $::env(VIEW_WORK)/rast_top_abstract.lef"
}
