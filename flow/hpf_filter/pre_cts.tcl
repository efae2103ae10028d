# Front strip clock root

source $::env(FLOW_DIR)/pre_cts.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_edge [expr {[$core xMin] + round($::env(FRONT_STRIP) * $micron)}]

# Find the gap in the west way column
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= $strip_edge + $micron && [$box xMax] > $strip_edge} {
    lappend spans [list [$box yMin] [$box yMax]]
  }
}
if {[llength $spans] == 0} {
  utl::error FLW 960 "no way macro found at the front strip's edge"
}
set gap_low 0
set gap_high 0
set below [$core yMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {$low - $below > $gap_high - $gap_low} {
    set gap_low $below
    set gap_high $low
  }
  set below [expr {max($below, $high)}]
}
if {[$core yMax] - $below > $gap_high - $gap_low} {
  set gap_low $below
  set gap_high [$core yMax]
}

# Place the strip's root buffer at the gap, on the strip's side
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set ::hpf_strip_root [odb::dbInst_create $block $root_master front_strip_root]
set root_x [expr {$strip_edge - round(($::env(HPF_STRIP_ROOT_INSET) + 0.0) * $micron) - [$root_master getWidth]}]
set root_y [expr {($gap_low + $gap_high) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {$root_y - ($root_y - [$core yMin]) % $row_height}]
$::hpf_strip_root setLocation $root_x $root_y
$::hpf_strip_root setPlacementStatus PLACED
utl::info FLW 961 [format "front strip: gap in the west column from %.2f to %.2f um, root at (%.2f, %.2f) um" \
  [expr {$gap_low / double($micron)}] [expr {$gap_high / double($micron)}] \
  [expr {$root_x / double($micron)}] [expr {$root_y / double($micron)}]]

# Move every clock pin in the strip onto the root's own net. The tree builder
# then builds the strip's tree from the gap, and no strip leaf is driven from
# east of the way column, where the wire would run round the column.
set clock_net [[$block findBTerm core_clk] getNet]
set strip_net [odb::dbNet_create $block front_strip_clk]
$strip_net setSigType CLOCK
set moved 0
foreach term [$clock_net getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  set box [[$term getInst] getBBox]
  if {([$box xMin] + [$box xMax]) / 2 >= $strip_edge} {
    continue
  }
  $term disconnect
  $term connect $strip_net
  incr moved
}
[$::hpf_strip_root findITerm Y] connect $strip_net
[$::hpf_strip_root findITerm A] connect $clock_net
utl::info FLW 962 "front strip: $moved clock pins moved to [$strip_net getName]"
