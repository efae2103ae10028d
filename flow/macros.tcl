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
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "[$inst getName] at $x $y $orientation"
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
