# Useful skew on the routed database
#
# The read_walk to key_q and length_q paths of the lane capture about 40 ps
# before the read_walk registers are clocked, and the gain of sizing after
# routing is lost again in detailed routing. Here the capturing registers of the failing endpoints take their clock from a
# buffer of their own on the same leaf instead, so that no data net changes.
# Each cell on a path that such a register starts, and that the later clock
# would leave under the margin, is swapped to its SLVT flavour, which keeps
# its outline, pins and wires.
#
# hpf_useful_skew MARGIN HOLD_MARGIN MASTER
#   MARGIN       setup margin in ps; endpoints under it are candidates
#   HOLD_MARGIN  hold slack in ps that a moved register keeps at every corner
#   MASTER       the clock buffer's master

source $::env(FLOW_DIR)/clock_balance.tcl

namespace eval hpf_skew {
  variable count 0
}

# setup and hold slack at a pin, over the corners, in ps
proc hpf_skew::slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value]} {
    return 1e9
  }
  return $value
}

proc hpf_skew::output_pin {name} {
  foreach port {QN Q} {
    set pin [get_pins -quiet $name/$port]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}

# Swap every cell on the paths through the output PINS of registers that
# are under SLACK ps to SLVT, in passes.
proc hpf_skew::swap_from {pins slack} {
  set swapped 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $slack]
    set count [llength [swap_to_slvt $paths]]
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# the output pins of the registers clocked from a useful skew buffer
proc hpf_skew::moved_registers {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match useful_skew_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set out [output_pin [[$iterm getInst] getName]]
        if {$out ne ""} {
          lappend pins $out
        }
      }
    }
  }
  return $pins
}

# registers behind the data inputs and ahead of the outputs, by name
proc hpf_skew::port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    if {![sta::is_clock_src $pin]} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs enabled] {
    dict set names [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs enabled] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# Registers on port paths keep their clock, since a later clock there moves
# the level's timing views, which the top is balanced and repaired against.
proc hpf_useful_skew {margin hold_margin master} {
  set block [ord::get_db_block]
  set hpf_balance::edits rsz
  set ports [hpf_skew::port_registers]
  # the failing endpoints, by the leaf net of their clock pin
  set leaves [dict create]
  set candidates 0
  foreach pin [all_registers -edge_triggered -data_pins] {
    set slack [hpf_skew::slack $pin max]
    if {$slack >= $margin} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $ports $name]} {
      utl::info FLW 956 [format "useful skew: %s kept, on a port path (setup %.1f ps)" $name $slack]
      continue
    }
    set clock [get_pins -quiet $name/CLK]
    set out [hpf_skew::output_pin $name]
    if {![llength $clock] || $out eq ""} {
      continue
    }
    incr candidates
    set iterm [sta::sta_to_db_pin $clock]
    set hold [hpf_skew::slack $pin min]
    set launch [hpf_skew::slack $out max]
    if {$hold < $hold_margin + 20.0} {
      utl::info FLW 956 [format "useful skew: %s kept, hold slack %.1f ps" $name $hold]
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] [list $iterm $name $slack $launch $out]
  }

  # one buffer for each leaf, at the centre of the registers that it takes
  set moved {}
  dict for {leaf entries} $leaves {
    set net [$block findNet $leaf]
    set x 0
    set y 0
    foreach entry $entries {
      lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $entries]
    set name "useful_skew_[incr hpf_skew::count]"
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name "useful_skew_[incr hpf_skew::count]"
    }
    foreach entry $entries {
      lappend moved [lindex $entry 4]
      utl::info FLW 957 [format "useful skew: %s on %s (setup %.1f ps, launch %.1f ps)" \
        [lindex $entry 1] $name [lindex $entry 2] [lindex $entry 3]]
    }
    hpf_balance::drive_from $master $name $net [lmap entry $entries { lindex $entry 0 }] \
      [expr {$x / $count}] [expr {$y / $count}]
  }
  utl::info FLW 958 "useful skew: $candidates endpoints under $margin ps, [llength $moved] registers moved to [dict size $leaves] buffers"
  return $moved
}
