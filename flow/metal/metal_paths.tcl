# Paths of the metal change

# Load both corners as the final report does, with the extracted wires in
# each corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(RAST_TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]

# Read the change file for the used spares and the new nets.
set spares {}
set new_nets {}
set change [open $::env(METAL_CHANGE)]
while {[gets $change line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[lindex $words 0] eq "net"} {
    lappend new_nets [lindex $words 1]
  } elseif {[lindex $words 0] eq "connect" && [string match spare_* [lindex $words 1]]} {
    set spare [lindex [split [lindex $words 1] /] 0]
    if {$spare ni $spares} {
      lappend spares $spare
    }
  }
}
close $change
puts "metal paths: [llength $spares] used spares, [llength $new_nets] new nets"

# Report the worst setup path at the slow corner and the worst hold path at
# the fast one through each new net's driver.
foreach name $new_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "metal paths: no net $name in this layout"
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  puts [format "metal paths: net %s from %s, %.2f um of wire" $name $driver $length]
  foreach {corner delay} {slow max fast min} {
    puts "metal paths: $name at $corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
    report_checks -through [get_pins $driver] -path_delay $delay -corner $corner -digits 1 \
      -fields {cap slew} -format full_clock_expanded
  }
}

# the flag flop's clock leaf, timed again
set flop [lsearch -inline $spares *_flop]
if {[$block findInst $flop] ne "NULL" && [[[$block findInst $flop] findITerm CLK] getNet] ne "NULL"
    && [[[[$block findInst $flop] findITerm CLK] getNet] getName] ne "[string range $flop 0 end-5]_tie"} {
  puts "metal paths: clock of $flop"
  report_checks -to [get_pins $flop/D] -path_delay max -corner slow -digits 1 -format full_clock_expanded
  report_checks -to [get_pins $flop/D] -path_delay min -corner fast -digits 1 -format full_clock_expanded
}
report_clock_skew -clock ring_clk -digits 1

# worst setup at the slow corner and hold at the fast one for each clock
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach {corner delay} {slow max fast min} {
    puts "metal paths: worst $delay path of $name at $corner"
    report_checks -path_group $name -path_delay $delay -corner $corner -digits 1 -format end
  }
}
