# Sliver vias at the filter's edge

# Remove the M7 to M8 vias that stand on slivers. With the dense grid,
# pdngen carries the core's M7 straps that end at the filter's edge onto M8
# straps that they overlap by 28 to 108 nm, and places two arrays 1 nm apart
# in each overlap. Those M7 straps keep their vias along the rest of their
# length.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set slivers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M7"} {
        continue
      }
      if {min([$box getDX], [$box getDY]) < 0.2 * $micron} {
        lappend slivers $box
      }
    }
  }
}
foreach box $slivers {
  odb::dbSBox_destroy $box
}
utl::info FLW 939 "pdn: [llength $slivers] M7 to M8 vias on slivers removed"
