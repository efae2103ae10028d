# Front strip clock check

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_edge [expr {[[$block getCoreArea] xMin] + round($::env(FRONT_STRIP) * $micron)}]
set root [$block findInst front_strip_root]
if {$root eq "NULL"} {
  utl::error FLW 963 "front strip root buffer missing after the clock tree"
}

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Count the strip's clock pins whose driver stands east of the strip. Only
# the root's input may be fed from there, through the gap in the way column.
set far 0
set pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [centre_x [$term getInst]] >= $strip_edge} {
      continue
    }
    incr pins
    if {[centre_x [$driver getInst]] >= $strip_edge && [$term getInst] ne $root} {
      incr far
    }
  }
}
if {$pins == 0} {
  utl::error FLW 966 "front strip: no clock pin found in the strip"
}
utl::info FLW 964 "front strip: $pins clock pins in the strip, $far driven from east of it"
if {$far > 0} {
  utl::error FLW 965 "front strip: $far clock pins driven across the way column"
}

source $::env(FLOW_DIR)/post_cts.tcl

# Buffer the scan ports, then build the scan enable tree and repair it. The
# tree that repair_design builds at placement gave 1,003 SE pins more than
# 320 ps of slew at SS once routed (hpf_filter-r15).
source $::env(FLOW_DIR)/scan_after_tree.tcl
