# Macro placement helpers

# Instances of one macro master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place a macro with its lower left corner at x y (um, snapped to the
# site grid) and fix it there.
proc place_fixed {inst x y orientation} {
  set site_width 0.054
  set row_height 0.270
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round($y / $row_height) * $row_height}]

  # Raise an SRAM until its M4 pins lie on M4 tracks: off the tracks, the
  # router found no path into the 64 pins on the extract actions' 6 um edge.
  # A partition's pins go on the top's tracks likewise, in x for its M5 pins.
  set master [$inst getMaster]
  set y [expr {$y + [track_offset $master $y $orientation M4]}]
  if {[string match hpf_* [$master getName]]} {
    set x [expr {$x + [track_offset $master $x $orientation M5]}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "[$inst getName] at $x $y $orientation"
}

# Distance (um) to move a macro placed at position (um, y for the horizontal
# layer M4, x for the vertical M5) so that its pin centres on that layer lie
# on the layer's tracks
proc track_offset {master position orientation layer_name} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$layer_name eq "M4"} {
    lassign [$grid getGridPatternY 0] origin lines pitch
  } else {
    lassign [$grid getGridPatternX 0] origin lines pitch
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          if {$layer_name eq "M4"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$orientation in {MX R180}} {
              set centre [expr {[$master getHeight] - $centre}]
            }
          } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$orientation in {MY R180}} {
              set centre [expr {[$master getWidth] - $centre}]
            }
          }
          set pin [expr {round($position * $micron) + $centre}]
          set delta [expr {($pitch - (($pin - $origin) % $pitch)) % $pitch}]
          return [expr {$delta / double($micron)}]
        }
      }
    }
  }
  return 0.0
}

# Macro size in um
proc macro_size {master} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / double($micron)}] [expr {[$cell getHeight] / double($micron)}]]
}

# Core corners in um
proc core_box {} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
    [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]]
}
