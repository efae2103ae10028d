# Mock databases and timing views

set level $::env(MOCK_LEVEL)
set corner $::env(MOCK_CORNER)
set out $::env(MOCK_OUT)/$level
set mock tests/cases/flat_timing/mock
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# Read the kit's views of the mock's cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {$level eq "hpf_top"} {
  read_lef tests/cases/port_clock/partitions.lef
}
set kind [dict get {slow SS fast FF} $corner]
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_${kind}_nldm_2\[12\]????.lib*]] {
  if {![string match *FAKE* $library]} {
    read_liberty $library
  }
}
if {$level eq "hpf_top"} {
  read_liberty $out/../hpf_lane/hpf_lane_$corner.lib
  read_liberty $out/../hpf_filter/hpf_filter_$corner.lib
}

# Link the netlist and keep it with its SPEF
read_verilog $mock/$level/6_final.v
link_design $level
write_db $out/6_final.odb
file copy -force $mock/$level/6_final.spef.in $out/6_final.spef
puts "mock: wrote $out/6_final.odb"

# Write a partition's view of this corner
if {$level ne "hpf_top"} {
  read_spef $out/6_final.spef
  set ::env(HPF_VIEW_SDC) 1
  set ::clock_tree_built 1
  read_sdc tests/cases/port_clock/constraints/$level/func.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model $out/${level}_$corner.lib
  puts "mock: wrote $out/${level}_$corner.lib"
}
