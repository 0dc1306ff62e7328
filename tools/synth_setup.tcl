# Synthesis setup shared by both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# read the slow corner, every threshold flavour
puts "synthesis: reading ASAP7 SS libraries"
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the tile buffer last, because the first library sets the units.
read_liberty $lib_dir/fakeregfile_128x64.lib

# wire estimates from the layout views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# Bar the smallest drive strengths, which crowd the pins, and the flops
# without a scan twin. DFFHQx4 has a Q output and no SDFH counterpart, and
# the scan flops themselves come in only when chains are inserted.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# keep every register under its source name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count 8
