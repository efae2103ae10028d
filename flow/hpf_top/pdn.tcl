# Top level power grid

# supply nets, partitions and SRAMs included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core_ly [expr {[[$block getCoreArea] yMin] / double($micron)}]

# Build the rails and M5 straps for the top's own cells, M6 and M7 straps
# over the whole core, and the M8 and M9 mesh whose M9 straps are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# HPF_DENSE_GRID = 1 gives M8 2.0 um straps on a 6.25 um pitch and M9 2.0
# um straps on a 12.5 um pitch, the M8 offset putting a VDD strap within 0.32
# um of each of the filter's three supply rows (below), and row-end M5 pairs
# beside the packet buffer macros as well. The top routes no signal above
# M7. An own drop analysis on hpf_top-r28c's database, with the grid built
# again in memory, estimated 0.90% on VDD and 1.14% on VSS for it, against
# 1.65% and 1.90% as built.
set dense [expr {[info exists ::env(HPF_DENSE_GRID)] && $::env(HPF_DENSE_GRID)}]
if {$dense} {
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 6.25 -offset 1.328 -starts_with POWER
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 12.5 -offset 5.0
} else {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0
}

# Find the filter, and the column of its first VDD pin from its origin.
set filter {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hpf_filter"} {
    set filter $inst
  }
}
set filter_ly [expr {[[$filter getBBox] yMin] / double($micron)}]
set filter_uy [expr {[[$filter getBBox] yMax] / double($micron)}]
set filter_height [expr {$filter_uy - $filter_ly}]
set pin_x {}
foreach mpin [[[$filter getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  }
}
set pin_x [lindex [lsort -real $pin_x] 0]

# Sign-off's drop analysis draws a partition's whole current at the centre of
# each of its supply pin rectangles. The filter's pins are 0.12 um M5 straps
# over its full height with a short stub at each end, so its 106 mA enter at
# the bottom edge, the middle and the top edge, and in hpf_top-r22 most of the
# 2.56% drop lay in the strap ends between those points and the nearest M6
# strap. Put an M8 pair over each of these rows, inside the outline, unless
# the dense grid's M8 already runs there.
if {!$dense} {
  foreach row [list [expr {$filter_ly + 0.9}] [expr {($filter_ly + $filter_uy) / 2.0 - 1.0}] [expr {$filter_uy - 2.9}]] {
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 \
      -offset [expr {$row - $core_ly}] -number_of_straps 1 -starts_with POWER
  }
}

# Rows beside a partition end about 2 um from its edge. Where the core's M5
# pattern leaves such an end over 2 um from a VDD strap, the cells there are
# fed along the 0.018 um rails (1.58% in the column channel in hpf_top-r22),
# so add an M5 pair half a micron inside that end. The same gap east of
# u_ram0 and u_ram1 held half of hpf_top-r28b's worst drop, and the dense
# grid closes it too.
set core_lx [expr {[[$block getCoreArea] xMin] / double($micron)}]
set row_ends {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {hpf_lane hpf_filter} && !($dense && $master eq "fakeram7_256x256")} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($micron)}]
  set east [expr {[$box xMax] / double($micron)}]
  set west_end {}
  set east_end {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    set row_lx [expr {[$row_box xMin] / double($micron)}]
    set row_ux [expr {[$row_box xMax] / double($micron)}]
    if {$row_ux <= $west && $west - $row_ux < 5.0} {
      set west_end $row_ux
    }
    if {$row_lx >= $east && $row_lx - $east < 5.0} {
      set east_end $row_lx
    }
  }
  if {$west_end ne {}} {
    dict set row_ends [list west $west_end] 1
  }
  if {$east_end ne {}} {
    dict set row_ends [list east $east_end] 1
  }
}
foreach key [dict keys $row_ends] {
  lassign $key side end
  # measure the end against the core VDD straps at core_lx + 0.492 + 5.4 k
  set phase [expr {fmod($end - $core_lx - 0.492 + 540.0, 5.4)}]
  if {$side eq "west"} {
    set distance $phase
    set vss_x [expr {$end - 0.692}]
  } else {
    set distance [expr {fmod(5.4 - $phase, 5.4)}]
    set vss_x [expr {$end + 0.5}]
  }
  if {$distance > 2.0} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [expr {$vss_x - $core_lx}] -number_of_straps 1
    utl::info FLW 938 [format "M5 pair at x %.3f um, %s row end %.3f um was %.2f um from a VDD strap" $vss_x $side $end $distance]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts wider than the generator's default, which breaks the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the lanes' M5 supply pins from the M6 straps over them.
define_pdn_grid -name lanes -macro -cells hpf_lane -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}

# Give the filter its own M6 and M7, so that each row's current climbs
# straight to the M8 pair above it. M6 keeps the core's straps and adds a pair
# on each row, and an M7 pair stands over every pin column.
define_pdn_grid -name filter -macro -cells hpf_filter -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid filter -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {fmod($core_ly + $m6_offset - $filter_ly + 54.0, 5.4)}] -starts_with GROUND
# The top pair stays below the ends of the shorter pins (203.952 um), where
# the generator would otherwise fall back to square V5 cuts.
foreach row [list 0.144 [expr {$filter_height / 2.0 - 0.192}] [expr {$filter_height - 0.84}]] {
  add_pdn_stripe -grid filter -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset $row -number_of_straps 1 -starts_with POWER
}
add_pdn_stripe -grid filter -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$pin_x - 0.384}] -starts_with GROUND
add_pdn_connect -grid filter -layers {M5 M6}
add_pdn_connect -grid filter -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid filter -layers {M7 M8}

# Join the packet buffer's M4 supply pins to the M5 straps that cross it.
define_pdn_grid -name srams -macro -cells fakeram7_256x256 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
