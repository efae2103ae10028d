# Taps and row cuts

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_distance $::env(TAP_DISTANCE)

# Find the channels between two SRAMs that are narrower than a tap distance.
# Channels between partitions keep their rows for stations and repeaters.
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend macros [$inst getBBox]
  }
}
set channels {}
foreach a $macros {
  foreach b $macros {
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set gap_x [expr {[$b xMin] - [$a xMax]}]
    set gap_y [expr {[$b yMin] - [$a yMax]}]
    if {$overlap_y > 0 && $gap_x > 0 && $gap_x < $tap_distance * $micron} {
      lappend channels [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    }
    if {$overlap_x > 0 && $gap_y > 0 && $gap_y < $tap_distance * $micron} {
      lappend channels [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    }
  }
}

# Remove the rows in those channels, keeping the row pieces on either side.
foreach channel $channels {
  lassign $channel lx ly ux uy
  utl::info FLW 903 "no rows in the channel [expr {$lx / double($micron)}] [expr {$ly / double($micron)}] [expr {$ux / double($micron)}] [expr {$uy / double($micron)}]"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ly || [$box yMin] >= $uy || [$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$box yMin]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($lx - $row_lx) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_lx $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$row_lx + int(ceil(($ux - $row_lx) / double($site_width))) * $site_width}]
    set right_sites [expr {($row_ux - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

# Place the taps, with endcaps at every row end.
tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
