# Clock tree set-up

# Estimate clock wires on M5, where the tree runs, and not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. The tree builder would put them
# on a macro tree with the clock gates, about 130 ps ahead of the registers
# that drive their address pins; they are hung on the register tree afterwards.
set ::hpf_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend ::hpf_sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::hpf_sram_clocks] SRAM clock pins taken off the tree"

# Release the placement groups. Their members stay where global placement put
# them, and the tree's buffers can then stand in the channels that the
# regions cover: hpf_top-r14 could not legalize the clock buffers around the
# payload station's region (DPL-0036).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
