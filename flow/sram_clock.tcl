# SRAM clock pins on the register tree

# Hang each SRAM clock pin on the register tree near it, on the nearest leaf
# or on the tree node above it whose arrival leads the leaf by at most
# HPF_SRAM_CLOCK_LEAD ps. Clocked that much ahead of the registers, the SRAM's
# inputs need fewer hold buffers (they need 50 ps of hold) and its read data
# gains the same time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival at the buffer that drives a net
proc driver_arrival {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
    }
  }
  return ""
}
# Whether a net reaches the root net through buffers alone. A leaf behind a
# clock gate must not clock an SRAM: hpf_top-r12 hung three packet-buffer
# macros on gated release branches (signoff equiv, macros).
proc ungated_from {net root} {
  while {$net ne "NULL"} {
    if {[$net getName] eq [$root getName]} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves [list $net {*}[$inst getLocation]]
  }
}
if {[llength $::hpf_sram_clocks] > 0 && [llength $leaves] == 0} {
  utl::error FLW 930 "no register-tree leaf found for the SRAM clock pins"
}
foreach pair $::hpf_sram_clocks {
  lassign $pair iterm root
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if {![ungated_from $net $root]} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no ungated register-tree leaf for [[$iterm getInst] getName]"
  }
  set leaf_arrival [driver_arrival $best]
  set node $best
  while {1} {
    set parent ""
    foreach term [$node getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        set parent [[[$term getInst] findITerm A] getNet]
      }
    }
    if {$parent eq "" || [driver_arrival $parent] eq "" || \
        $leaf_arrival - [driver_arrival $parent] > $::env(HPF_SRAM_CLOCK_LEAD)} {
      break
    }

    # Stay near the SRAM, since a far node's wire would undo the lead.
    foreach term [$parent getITerms] {
      if {[$term isOutputSignal]} {
        lassign [[$term getInst] getLocation] node_x node_y
      }
    }
    if {abs($node_x - $x) + abs($node_y - $y) > 40 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
      break
    }
    set best $parent
    set node $parent
  }
  $iterm connect $best
  puts "post_cts: [[$iterm getInst] getName] clock on [$best getName], leaf at [format %.1f $leaf_arrival] ps, node at [format %.1f [driver_arrival $best]] ps"
}

