# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every rising-edge flop with the scan flop of the same drive and
# threshold flavour. The library's QN-only scan flop matches DFFHQN pin for
# pin, so the logic is unchanged while scan_en is low. The master cannot be
# swapped in place because the pin counts differ, so each flop is made anew
# under its own name.
set swapped 0
set skipped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
    continue
  }

  # Leave synchronizer stages off the chains, so that no chain captures a
  # metastable value.
  set name [$flop getName]
  if {[string match *sync_stage* $name] || [string match *reset_stage* $name]} {
    incr skipped
    continue
  }

  # keep the flop's connections
  set clock_net [[$flop findITerm CLK] getNet]
  set data_net [[$flop findITerm D] getNet]
  set output_net [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop

  # rebuild it as a scan flop, enabled by scan_en
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Report flops that have no scan twin, since each one breaks a chain.
set unswapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match *_stage* $name]} {
    puts "scan: no scan twin for $name ([[$inst getMaster] getName])"
    incr unswapped
  }
}
puts "scan: $swapped flops swapped, $skipped synchronizer stages left out, $unswapped without a twin"
