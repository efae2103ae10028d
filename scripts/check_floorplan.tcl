# Floorplan and scan targets

source $::env(SCRIPTS_DIR)/util.tcl
set level $::env(DESIGN_NAME)
puts "checking $level in $::env(HPF_DB) against its floorplan targets"

set failures 0
proc verdict {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Targets of each level
set targets {
  hpf_lane {
    utilization 54 top_layer M5 supply_layer M5 min_width 112 max_height 94
    sides {hdr_* west slot_free west fv_* east * north}
  }
  hpf_filter {
    utilization 52 top_layer M5 supply_layer M5
    sides {fv_valid* west fv_id* west fv_status* west fv_data* west fv_credit* west vd_* east * north}
  }
  hpf_top {
    top_layer M7 supply_layer M9 max_channel 12
    sides {ing_* west egr_* east stat_in* south stat_out* north * north}
  }
}
set target [dict get $targets $level]

set micron 1000.0
proc um {value} {
  return [format %.2f [expr {$value / double($::micron)}]]
}

# Settings of the flow
verdict [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]}] routing_layer \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target [dict get $target top_layer]"
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
verdict [expr {$halo_x >= 2 && $halo_y >= 2}] macro_halo "MACRO_PLACE_HALO $halo_x $halo_y um, at least 2"
verdict [expr {$::env(TAP_DISTANCE) <= 25}] tap_distance "TAP_DISTANCE $::env(TAP_DISTANCE) um, at most 25"
if {$level eq "hpf_lane"} {
  verdict [expr {$::env(HEADER_STACK_GAP) >= 45}] stack_gap_setting "HEADER_STACK_GAP $::env(HEADER_STACK_GAP) um, at least 45"
}

# Start utilization on the floorplan: cells, taps and macros over the core
if {[dict exists $target utilization]} {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $::env(RESULTS_DIR)/2_floorplan.odb
  set block [[$floorplan getChip] getBlock]
  set area 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  set wanted [dict get $target utilization]
  verdict [expr {abs($utilization - $wanted) <= 2.0}] start_utilization \
    [format "%.1f%% of the core, target %d%% within 2 points" $utilization $wanted]
  odb::dbDatabase_destroy $floorplan
}

read_db $::env(RESULTS_DIR)/$::env(HPF_DB)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
if {[dict exists $target min_width]} {
  verdict [expr {[$die dx] >= [dict get $target min_width] * $micron}] width \
    "[um [$die dx]] um, at least [dict get $target min_width]"
}
if {[dict exists $target max_height]} {
  verdict [expr {[$die dy] <= [dict get $target max_height] * $micron}] height \
    "[um [$die dy]] um, at most [dict get $target max_height]"
}

# Pin sides and layers
set wrong {}
set high {}
set top_layer [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  foreach {pattern wanted} [dict get $target sides] {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$side ne $wanted} {
    lappend wrong "$name $side"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high $name
      }
    }
  }
}
verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
verdict [expr {[llength $high] == 0}] pin_layers "[llength $high] pins above [dict get $target top_layer] [lrange $high 0 4]"

# Pins clear of macros: nothing but routing space may stand within
# PIN_MACRO_CLEARANCE um inward of a signal pin, else its wire has no way out.
set clearance [expr {round(([info exists ::env(PIN_MACRO_CLEARANCE)] ? $::env(PIN_MACRO_CLEARANCE) : 3.0) * $micron)}]
set macro_boxes_all [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set blocked {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x - [$die xMin] < 1000} {
    set probe [list $x $y [expr {$x + $clearance}] $y]
  } elseif {[$die xMax] - $x < 1000} {
    set probe [list [expr {$x - $clearance}] $y $x $y]
  } elseif {$y - [$die yMin] < 1000} {
    set probe [list $x $y $x [expr {$y + $clearance}]]
  } else {
    set probe [list $x [expr {$y - $clearance}] $x $y]
  }
  lassign $probe px0 py0 px1 py1
  foreach macro $macro_boxes_all {
    if {$px1 >= [$macro xMin] && $px0 <= [$macro xMax] && $py1 >= [$macro yMin] && $py0 <= [$macro yMax]} {
      lappend blocked [$bterm getName]
      break
    }
  }
}
verdict [expr {[llength $blocked] == 0}] pins_clear_of_macros \
  "[llength $blocked] pins within [um $clearance] um of a macro [lrange $blocked 0 4]"

# Supply pins on the level's supply layer
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $supply_layers} {
          lappend supply_layers $layer
        }
      }
    }
  }
}
verdict [expr {$supply_layers eq [dict get $target supply_layer]}] supply_pins \
  "supply pins on {$supply_layers}, target [dict get $target supply_layer]"

# Macros: fixed, inside the core, clear of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED}}] macro_fixed \
    "[$inst getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]], [$inst getPlacementStatus]"
}

# Keep-outs: no standard cell within the halo of a macro
set halo [expr {round(min($halo_x, $halo_y) * $micron)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && \
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {[$master getType] ne "CORE_WELLTAP"} {
        lappend intruders "[$inst getName] ([$master getName])"
      }
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep_out "[llength $intruders] cells within [um $halo] um of a macro [lrange $intruders 0 3]"

# Macro arrangement of the lane: header stacks in the south corners facing
# each other across the gap, extract actions on the south edge outside it
proc macro_boxes {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax] [$inst getOrient]]
    }
  }
  return [lsort -integer -index 0 $found]
}
if {$level eq "hpf_lane"} {
  lassign [macro_boxes fakeram7_64x256] west east
  set gap [expr {[lindex $east 0] - [lindex $west 2]}]
  verdict [expr {$gap >= 45 * $micron}] stack_gap "[um $gap] um between the header stacks, at least 45"
  verdict [expr {[lindex $west 4] eq "MY" && [lindex $east 4] eq "R0"}] stack_orientation \
    "west [lindex $west 4], east [lindex $east 4]: pins must face the gap (MY, R0)"
  foreach box [concat [macro_boxes fakeram7_64x256] [macro_boxes fakeram7_64x28]] {
    verdict [expr {[lindex $box 1] - [$core yMin] < 48}] south_edge "macro at [um [lindex $box 0]] sits on the south core edge, within an M4 pitch"
  }
  lassign [lindex [macro_boxes fakeram7_64x28] 0] action_lx action_ly action_ux
  verdict [expr {$action_ux <= [lindex $west 0] || $action_lx >= [lindex $east 2]}] action_outside_gap \
    "extract actions at [um $action_lx] to [um $action_ux] um"
}

# Macro arrangement of the filter: way columns with pins facing the logic
# column, action macros inside it
if {$level eq "hpf_filter"} {
  set ways [macro_boxes fakeram7_64x256]
  set half [expr {[llength $ways] / 2}]
  set west [lrange $ways 0 [expr {$half - 1}]]
  set east [lrange $ways $half end]
  set column_ux [tcl::mathfunc::max {*}[lmap box $west {lindex $box 2}]]
  set column_lx [tcl::mathfunc::min {*}[lmap box $east {lindex $box 0}]]
  verdict [expr {[lsort -unique [lmap box $west {lindex $box 4}]] eq "MY" && [lsort -unique [lmap box $east {lindex $box 4}]] eq "R0"}] way_orientation \
    "west column [lsort -unique [lmap box $west {lindex $box 4}]], east column [lsort -unique [lmap box $east {lindex $box 4}]]"
  set strip [expr {[tcl::mathfunc::min {*}[lmap box $west {lindex $box 0}]] - [$core xMin]}]
  set strip_target $::env(FRONT_STRIP)
  verdict [expr {abs($strip - $strip_target * $micron) <= 2 * $micron}] front_strip \
    "[um $strip] um west of the west column, $strip_target wanted"
  foreach box [macro_boxes fakeram7_256x32] {
    verdict [expr {[lindex $box 0] >= $column_ux && [lindex $box 2] <= $column_lx}] action_column \
      "action macro at [um [lindex $box 0]] between [um $column_ux] and [um $column_lx]"
  }
}

# Channels between SRAMs narrower than a tap distance hold no row
set tap_distance [expr {$::env(TAP_DISTANCE) * $micron}]
set crowded 0
set srams [lmap inst $macros {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach a $srams {
  foreach b $srams {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set gap [expr {[$box_b xMin] - [$box_a xMax]}]
    set overlap [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    if {$gap <= 0 || $gap >= $tap_distance || $overlap <= 0} {
      continue
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > [$box_a xMax] && [$box xMin] < [$box_b xMin] && \
          [$box yMax] > max([$box_a yMin], [$box_b yMin]) && [$box yMin] < min([$box_a yMax], [$box_b yMax])} {
        incr crowded
      }
    }
  }
}
verdict [expr {$crowded == 0}] narrow_channels "$crowded rows inside channels narrower than $::env(TAP_DISTANCE) um"

# Channels between partitions at the top
if {[dict exists $target max_channel]} {
  set limit [expr {[dict get $target max_channel] * $micron}]
  set blocks [lmap inst $macros {expr {[string match hpf_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  foreach a $blocks {
    set nearest ""
    foreach b $blocks {
      if {$a eq $b} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
      set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
      set gap [expr {max($gap_x, $gap_y)}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    verdict [expr {$nearest ne "" && $nearest <= $limit}] channel "[$a getName] [um $nearest] um from its nearest partition, at most [dict get $target max_channel]"
  }
}

# Scan: no plain flop left, every scan flop enabled by scan_en, directly or
# through the buffer tree that repair gives it
set scan_enable [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $scan_enable]} {incr index} {
  foreach iterm [[lindex $scan_enable $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [$output getNet] ni $scan_enable} {
        lappend scan_enable [$output getNet]
      }
    }
  }
}
set scan 0
set plain 0
set loose 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan
    if {[[$inst findITerm SE] getNet] ni $scan_enable} {
      incr loose
    }
  } elseif {[regexp {^(DFF|ASYNC|DHL|DLL|SDFL)} $name]} {
    incr plain
  }
}
verdict [expr {$plain == 0 && $scan > 0}] scan_flops "$scan scan flops, $plain plain flops"
verdict [expr {$loose == 0}] scan_enable "$loose scan flops with SE off scan_en"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
close [open $::env(REPORTS_DIR)/check_floorplan.pass w]
