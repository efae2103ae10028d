# Clock arrival balancing

# The tree builder balances the partitions' clock pins, the clock gates and
# the register tree coarsely: in hpf_top-r22 the port registers were clocked
# up to 105 ps from their mean at SS, the gated egress and packet-buffer
# branches 50 to 140 ps ahead of the register tree, and three u_config
# registers sat at the end of a long unbuffered wire (172 ps of slew at TT).
# This step brings every clock group to one target arrival at the slow
# corner. A group is a leaf net with its registers, a clock gate's branch, or
# a partition clock pin, counted at its pin arrival plus the partition's own
# mean insertion from its slow timing view. The target is the latest group,
# and each branch gets a chain of delay buffers ahead of its highest node by
# what its own latest group lacks. Hanging late leaves higher made them later
# still on the long wires of the corners. SRAM clock pins move with their
# leaf and are not counted.
#
# Each partition clock pin is first driven by a buffer of its own beside the
# pin. In hpf_top-r26 the tree reached u_lane0 and u_lane2 from one repeater
# at the west edge, placed at the mean of the two blocks' origins, and u_lane1
# and u_filter from buffers 95 and 130 um away: the pins saw about 420 ps of
# slew, and that wire, whose delay does not scale with the corner, left the
# two lanes 57 ps late at FF once balanced at SS. New cells are placed at the
# pin that they drive, not at the origin of its instance.
#
# hpf_balance_clocks PARASITICS PASSES ?SHARE?
#   PARASITICS is placement or global_routing, the estimate to read arrivals
#   from. With global_routing, each pass routes its new nets incrementally.
#   The target is the group mean at SHARE of the sorted groups (default 1).

namespace eval hpf_balance {
  variable tolerance 8.0
  variable delay_master BUFx4f_ASAP7_75t_SL
  variable repeater_master BUFx12_ASAP7_75t_SL
  variable slew_limit 55.0
  variable offset {}
  variable target 0.0
  variable inserted 0
  variable added 0
  variable repeaters 0
  variable pin_buffers 0
  # distance from a block's edge to the buffer beside its clock pin, in DBU
  variable pin_offset 2000
  # How new cells go in: odb edits after the tree, or the resizer's
  # insert_buffer and remove_buffers on the routed database, whose repair
  # estimate stopped with EST-0104 after odb edits (hpf_top-r28b).
  variable edits odb
  # delay buffers to take out at the end of a routed plan, where trimming is
  # on
  variable doomed {}
  variable trim 1
  # arrivals read on the routed database, by pin
  variable arrivals {}
}

# Insert a buffer of MASTER ahead of the pins ITERMS with the resizer, at
# X Y, and return it. Its output net is a clock net.
proc hpf_balance::rsz_insert {master prefix iterms x y} {
  set pins [lmap iterm $iterms { get_pins [pin_name $iterm] }]
  insert_buffer -load_pins $pins -buffer_cell $master -buffer_name $prefix -net_name ${prefix}_net
  set net [[lindex $iterms 0] getNet]
  set buffer [[driver $net] getInst]
  if {![string match ${prefix}* [$buffer getName]]} {
    utl::error FLW 948 "clock balance: no new buffer ${prefix}* ahead of [pin_name [lindex $iterms 0]]"
  }
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Where a new cell that drives ITERM goes: the pin itself for a block, which
# is outside the block by pin_offset on the pin's side, else the instance.
proc hpf_balance::place_xy {iterm} {
  variable pin_offset
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [$inst getLocation]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 976 "clock balance: [pin_name $iterm] has no shape"
  }
  set box [$inst getBBox]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $pin_offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $pin_offset}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $pin_offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $pin_offset}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  return [list $x $y]
}

# mean of the clock tree paths in a partition's slow view, rise values
proc hpf_balance::partition_insertion {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] ne "${master}_slow.lib"} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $type;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        utl::error FLW 970 "clock balance: no $type in $lib"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  utl::error FLW 971 "clock balance: no slow view of $master in SLOW_LIB_FILES"
}

# the output pin of a net's driving instance, or "" for a port
proc hpf_balance::driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the input pin through which a buffer or clock gate takes its clock
proc hpf_balance::clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc hpf_balance::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc hpf_balance::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# On the routed database the plan reads each pin's arrival once, before any
# change: read again below a branch that had just been delayed, the arrival
# already held the new buffers, which the plan's shift then counted twice.
proc hpf_balance::arrival {iterm} {
  variable edits
  variable arrivals
  set name [pin_name $iterm]
  if {$edits eq "rsz" && [dict exists $arrivals $name]} {
    return [dict get $arrivals $name]
  }
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value]} {
    set value ""
  }
  if {$edits eq "rsz"} {
    dict set arrivals $name $value
  }
  return $value
}

proc hpf_balance::slew {iterm} {
  set value [get_property [get_pins [pin_name $iterm]] slew_max_rise]
  if {![string is double -strict $value]} {
    return 0.0
  }
  return $value
}

# Sort a clock net's loads into sinks and the nets of the buffers and clock
# gates that it drives. Each sink is {iterm effective_arrival kind}.
proc hpf_balance::loads {net} {
  variable offset
  set sinks {}
  set children {}
  if {$net eq "NULL"} {
    return [list $sinks $children]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {[string match fakeram7_* $name]} {
        continue
      }
      if {![dict exists $offset $name]} {
        dict set offset $name [partition_insertion $name]
      }
      set time [arrival $iterm]
      if {$time ne ""} {
        lappend sinks [list $iterm [expr {$time + [dict get $offset $name]}] partition]
      }
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        lappend children $out
      }
    } elseif {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend children $out
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set time [arrival $iterm]
      if {$time ne ""} {
        lappend sinks [list $iterm $time register]
      }
    }
  }
  return [list $sinks $children]
}

# every group below a net: {net sinks}, where sinks on a net that also
# drives buffers form groups of one
proc hpf_balance::groups {net} {
  lassign [loads $net] sinks children
  set result {}
  if {[llength $children] == 0} {
    if {[llength $sinks] > 0} {
      lappend result [list $net $sinks]
    }
  } else {
    foreach sink $sinks {
      lappend result [list "" [list $sink]]
    }
    foreach child $children {
      lappend result {*}[groups $child]
    }
  }
  return $result
}

proc hpf_balance::mean {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [lindex $sink 1]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# A name for a new instance and its net that no earlier session has used,
# since this step runs after the tree and again at global route.
proc hpf_balance::fresh_name {prefix counter} {
  upvar $counter count
  set block [ord::get_db_block]
  while {1} {
    set name "${prefix}_[incr count]"
    if {[$block findInst $name] eq "NULL" && [$block findNet "${name}_net"] eq "NULL"} {
      return $name
    }
  }
}

# Insert a chain of delay buffers ahead of a pin, placed at its instance.
proc hpf_balance::delay_before {iterm count} {
  variable delay_master
  variable inserted
  variable added
  variable edits
  if {$edits eq "rsz"} {
    lassign [place_xy $iterm] x y
    for {set index 0} {$index < $count} {incr index} {
      rsz_insert $delay_master clock_delay_eco $iterm $x $y
      incr added
    }
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  lassign [place_xy $iterm] x y
  set source [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name [fresh_name clock_delay inserted]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set source $net
    incr added
  }
  $iterm connect $source
}

# Drive ITERMS from a new buffer NAME of MASTER on NET, placed at X Y.
proc hpf_balance::drive_from {master name net iterms x y} {
  variable edits
  if {$edits eq "rsz"} {
    rsz_insert $master $name $iterms $x $y
    return
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  $inner setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
}

# Drive the sinks of a leaf net whose far registers see too much slew from
# a repeater at their centre.
proc hpf_balance::repeat_leaf {net sinks} {
  variable repeater_master
  variable repeaters
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [place_xy [lindex $sink 0]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $sinks]
  drive_from $repeater_master [fresh_name clock_repeater repeaters] $net \
    [lmap sink $sinks { lindex $sink 0 }] [expr {$x / $count}] [expr {$y / $count}]
}

# Drive every partition clock pin below NET from a buffer of its own at the
# pin, unless a buffer there drives it alone already.
proc hpf_balance::buffer_partition_pins {net} {
  variable repeater_master
  variable pin_buffers
  lassign [loads $net] sinks children
  set sink_count [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  foreach sink $sinks {
    lassign $sink iterm time kind
    if {$kind ne "partition"} {
      continue
    }
    set driver [driver $net]
    if {$sink_count == 1 && $driver ne "" && [string match clock_pin_buffer_* [[$driver getInst] getName]]} {
      continue
    }
    set name [fresh_name clock_pin_buffer pin_buffers]
    lassign [place_xy $iterm] x y
    drive_from $repeater_master $name $net [list $iterm] $x $y
    utl::info FLW 977 [format "clock balance: %s drives %s from (%.1f, %.1f) um" $name \
      [pin_name $iterm] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  foreach child $children {
    buffer_partition_pins $child
  }
}

# Plan a net's branch against the target. The whole branch is delayed by
# what its latest group can take, and what is left goes down to the groups
# below. SHIFT is the delay already planned above the net.
proc hpf_balance::plan {net unit shift} {
  variable target
  variable tolerance
  set groups [groups $net]
  if {[llength $groups] == 0} {
    return
  }
  # groups already past the target do not hold the branch back
  set means {}
  foreach group $groups {
    set value [expr {[mean [lindex $group 1]] + $shift}]
    if {$value <= $target + $tolerance} {
      lappend means $value
    }
  }
  if {[llength $means] == 0} {
    return
  }
  set high [tcl::mathfunc::max {*}$means]
  set driver [driver $net]

  # A clock gate takes the delay of most of its branch ahead of it, so that
  # its enable keeps the time it had. Delayed only to its latest leaf, the
  # egress gates were clocked 360 ps ahead of the registers that drive their
  # enables.
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set sorted [lsort -real $means]
    set high [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  set need [expr {$target - $high}]
  set count [expr {int(floor($need / $unit))}]
  if {$driver ne "" && $need > $tolerance && $count > 0} {
    delay_before [clock_input [$driver getInst]] $count
    set shift [expr {$shift + $count * $unit}]
  }
  lassign [loads $net] sinks children
  if {[llength $children] == 0} {
    return
  }
  foreach sink $sinks {
    set need [expr {$target - [lindex $sink 1] - $shift}]
    set count [expr {int(floor($need / $unit))}]
    if {$need > $tolerance && $count > 0} {
      delay_before [lindex $sink 0] $count
    }
  }
  foreach child $children {
    plan $child $unit $shift
  }
}

# the input loads of a net
proc hpf_balance::input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Take out delay buffers that a group past the target has on its own path,
# where every net from the buffer down to the group drives one input only.
# Returns the number removed.
proc hpf_balance::trim_group {net count} {
  set block [ord::get_db_block]
  set removed 0
  while {$removed < $count} {
    set driver [driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      break
    }
    set above [[$inst findITerm A] getNet]
    if {$above eq "NULL" || [input_count $above] != 1} {
      break
    }
    if {[string match clock_delay_* [$inst getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $above
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $above
    } else {
      set net $above
    }
  }
  return $removed
}

# mean delay of the delay buffers inserted so far, rising, at SS
proc hpf_balance::unit_delay {default} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_delay_* [$inst getName]]} {
      continue
    }
    set in [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set out [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {[string is double -strict $in] && [string is double -strict $out]} {
      set total [expr {$total + $out - $in}]
      incr count
    }
  }
  if {$count == 0} {
    return $default
  }
  return [expr {$total / $count}]
}

# With global routing parasitics, route the new nets first, and open the
# next incremental round.
proc hpf_balance::estimate {parasitics} {
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc hpf_balance::report {tag roots} {
  set means {}
  set registers {}
  foreach root $roots {
    foreach group [groups $root] {
      lappend means [mean [lindex $group 1]]
      foreach sink [lindex $group 1] {
        lappend registers [lindex $sink 1]
      }
    }
  }
  set count [llength $registers]
  set average [expr {[tcl::mathop::+ {*}$registers] / $count}]
  utl::info FLW 972 [format "clock balance %s: %d groups, %d sinks, mean %.1f, min %.1f, max %.1f ps at SS" \
    $tag [llength $means] $count $average [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  return $means
}

proc hpf_balance_clocks {parasitics passes {share 1.0}} {
  set block [ord::get_db_block]
  set roots {}
  foreach clock {core_clk} {
    set port [$block findBTerm $clock]
    if {$port ne "NULL"} {
      lappend roots [$port getNet]
    }
  }
  set_propagated_clock [all_clocks]
  foreach root $roots {
    hpf_balance::buffer_partition_pins $root
  }
  hpf_balance::estimate $parasitics

  # repeat the far registers of leaves with too much slew
  set slow_leaves 0
  foreach root $roots {
    foreach group [hpf_balance::groups $root] {
      lassign $group net sinks
      if {$net eq "" || [llength $sinks] < 2} {
        continue
      }
      set worst [tcl::mathfunc::max {*}[lmap sink $sinks { hpf_balance::slew [lindex $sink 0] }]]
      if {$worst > $hpf_balance::slew_limit} {
        hpf_balance::repeat_leaf $net $sinks
        incr slow_leaves
      }
    }
  }
  if {$slow_leaves > 0} {
    utl::info FLW 973 "clock balance: $slow_leaves leaves repeated for slew"
    hpf_balance::estimate $parasitics
  }

  # Aim at the latest group, leaving out groups more than 40 ps past the
  # 99th percentile, which stay late. A SHARE below 1 aims lower, so that a
  # second balance lifts only the early groups and leaves the tree's
  # insertion where the first one put it.
  set means [lsort -real [hpf_balance::report before $roots]]
  set bound [expr {[lindex $means [expr {int(0.99 * ([llength $means] - 1))}]] + 40.0}]
  set kept [lmap value $means { expr {$value <= $bound ? $value : [continue]} }]
  set hpf_balance::target [lindex $kept [expr {int(round($share * ([llength $kept] - 1)))}]]
  utl::info FLW 974 [format "clock balance: target %.1f ps at SS, %d groups later" \
    $hpf_balance::target [expr {[llength $means] - [llength $kept]}]]

  # Each pass sizes its chains with the delay that the last pass measured
  # for one delay buffer.
  set unit 20.0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set before $hpf_balance::added
    set unit [hpf_balance::unit_delay $unit]
    foreach root $roots {
      hpf_balance::plan $root $unit 0.0
    }
    utl::info FLW 975 [format "clock balance pass %d: %d delay buffers of %.1f ps" $pass \
      [expr {$hpf_balance::added - $before}] $unit]
    hpf_balance::estimate $parasitics
    hpf_balance::report "pass $pass" $roots
    if {$hpf_balance::added == $before} {
      break
    }
  }

  # Groups that the passes pushed past the target lose the delay buffers on
  # their own path. In hpf_top-r27 the passes left groups up to 79 ps past
  # the target at SS (the ingress and dispatcher leaves, u_stat_south), and
  # the ingress port registers then missed hold by 19.6 ps at FF.
  set unit [hpf_balance::unit_delay $unit]
  set trimmed 0
  set groups_trimmed 0
  foreach root $roots {
    foreach group [hpf_balance::groups $root] {
      lassign $group net sinks
      if {$net eq ""} {
        continue
      }
      set excess [expr {[hpf_balance::mean $sinks] - $hpf_balance::target}]
      set count [expr {int(round($excess / $unit))}]
      if {$excess > $hpf_balance::tolerance && $count > 0} {
        set removed [hpf_balance::trim_group $net $count]
        if {$removed > 0} {
          incr trimmed $removed
          incr groups_trimmed
        }
      }
    }
  }
  utl::info FLW 978 [format "clock balance: %d delay buffers taken out of %d groups past the target" \
    $trimmed $groups_trimmed]
  if {$trimmed > 0} {
    hpf_balance::estimate $parasitics
    hpf_balance::report trimmed $roots
  }
}

# ---------------------------------------------------------------------------
# Balance on the routed database
#
# On hpf_top-r28a the balance above, timed on the placement estimate, left
# the routed arrivals from 80 ps ahead of the register mean (the packet
# buffer's write registers) to 126 ps after it (the east header station) at
# SS: the port registers were clocked up to 80.7 ps from the mean, and hold
# missed by 88.2 ps at FF. This pass runs in flow/eco_route.tcl on the
# extracted arrivals. It brings each group toward one target both ways: an
# early branch gets delay buffers ahead of its driver, and a late one loses
# delay buffers from the chain that it has to itself, above its driver or
# above a clock gate. Far registers that see too much slew get a repeater
# halfway along their wire first.

namespace eval hpf_balance {
  variable removed 0
  # planned group arrivals, from the extracted arrival and the planned change
  variable planned {}
}

# Only the chains that this step placed, each at the pin that it drives, come
# out. The tree builder's own delay buffers stand along the wire, and taking
# them out lengthens it.
proc hpf_balance::is_delay {inst} {
  return [expr {[is_buffer $inst] && [string match clock_delay_* [$inst getName]]}]
}

# inputs on a net, leaving out the tree builder's dummy loads, whose outputs
# drive nothing
proc hpf_balance::branch_inputs {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set dummy 1
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set dummy 0
      }
    }
    incr count [expr {!$dummy}]
  }
  return $count
}

# Mark up to COUNT delay buffers in the chain above NET that serves NET alone
# to come out, through buffers and clock gates: the walk goes up while the net
# above drives nothing else, and a delay buffer that drives NET's branch alone
# comes out even where the net above it branches. The resizer takes them out
# at the end of the plan. Returns the number marked.
proc hpf_balance::trim_above {net count} {
  variable removed
  variable trim
  set removed_here 0
  if {!$trim} {
    return 0
  }
  while {$removed_here < $count} {
    set driver [driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set above [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set above [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    if {$above eq "NULL"} {
      break
    }
    set shared [expr {[branch_inputs $above] > 1}]
    # A buffer that a walk from a branch above has marked already is passed.
    if {[is_delay $inst] && [$inst getName] ni $hpf_balance::doomed} {
      lappend hpf_balance::doomed [$inst getName]
      incr removed_here
      incr removed
    }
    if {$shared} {
      break
    }
    set net $above
  }
  return $removed_here
}

proc hpf_balance::group_means {groups shift} {
  return [lmap group $groups { expr {[mean [lindex $group 1]] + $shift} }]
}

# Plan a branch both ways against the target, SHIFT being the change already
# made above NET.
proc hpf_balance::route_plan {net unit shift} {
  variable target
  variable tolerance
  lassign [loads $net] sinks children
  set driver [driver $net]
  if {[llength $children] == 0} {
    if {[llength $sinks] == 0 || $driver eq ""} {
      return
    }
    set value [expr {[mean $sinks] + $shift}]
    set count [expr {int(round(($target - $value) / $unit))}]
    if {$count > 0} {
      delay_before [clock_input [$driver getInst]] $count
    } elseif {$count < 0} {
      set count [expr {-[trim_above $net [expr {-$count}]]}]
    }
    lappend hpf_balance::planned [list [expr {$value + $count * $unit}] [$net getName]]
    return
  }
  set groups [groups $net]
  set values [group_means $groups $shift]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$driver ne "" && $high < $target - $tolerance} {
    set count [expr {int(floor(($target + $tolerance - $high) / $unit))}]
    set middle [expr {int(round(($target - ($low + $high) / 2.0) / $unit))}]
    set count [expr {min($count, $middle)}]
    if {$count > 0} {
      delay_before [clock_input [$driver getInst]] $count
      set shift [expr {$shift + $count * $unit}]
    }
  } elseif {$driver ne "" && $low > $target + $tolerance} {
    set count [expr {int(floor(($low - ($target - $tolerance)) / $unit))}]
    set shift [expr {$shift - [trim_above $net $count] * $unit}]
  }
  foreach sink $sinks {
    set need [expr {$target - [lindex $sink 1] - $shift}]
    set count [expr {int(round($need / $unit))}]
    if {$need > $tolerance && $count > 0} {
      delay_before [lindex $sink 0] $count
    } else {
      set count 0
    }
    lappend hpf_balance::planned [list [expr {[lindex $sink 1] + $shift + $count * $unit}] [pin_name [lindex $sink 0]]]
  }
  foreach child $children {
    route_plan $child $unit $shift
  }
}

# Drive the registers of a leaf whose clock slew is over the limit from a
# repeater halfway between the leaf's driver and their centre.
proc hpf_balance::repeat_far {net sinks} {
  variable repeater_master
  variable repeaters
  set driver [driver $net]
  lassign [$driver getAvgXY] found driver_x driver_y
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[lindex $sink 0] getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $sinks]
  set x [expr {($driver_x + $x / $count) / 2}]
  set y [expr {($driver_y + $y / $count) / 2}]
  set name [fresh_name clock_repeater repeaters]
  drive_from $repeater_master $name $net [lmap sink $sinks { lindex $sink 0 }] $x $y
  utl::info FLW 952 [format "clock balance: %s drives %d clock pins of %s from (%.1f, %.1f) um" \
    $name $count [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Long clock wires. The tree builder's last buffers above the leaves at the
# west edge drive their loads along spines of up to 150 um, whose wire delay
# does not scale with the corner, so once balanced at SS those branches,
# which clock the ingress port registers, run late at FF. Each pass walks every clock net below ROOTS and
# drives the input pins of a net that see more than LIMIT ps of slew, 15 um
# or more from its driver, from one repeater on each side of the driver,
# halfway between the driver and their centre; the next pass looks at the
# new nets too. Nets that lead to a partition clock pin are left as they
# are (the pins have buffers of their own). Returns the number of
# repeaters.
proc hpf_balance::clock_nets {net} {
  set result [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$out ne "NULL"} {
      lappend result {*}[clock_nets $out]
    }
  }
  return $result
}

# whether a clock net reaches a partition clock pin (hpf_lane, hpf_filter;
# not an SRAM), through buffers and clock gates
proc hpf_balance::feeds_partition {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram7_* [$master getName]]} {
      return 1
    }
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$out ne "NULL" && [feeds_partition $out]} {
      return 1
    }
  }
  return 0
}

proc hpf_balance::repeat_branches {roots limit passes} {
  # pins nearer to the driver than 15 um, in DBU
  set near [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count 0
    set worst 0.0
    foreach root $roots {
      foreach net [clock_nets $root] {
        if {[driver $net] eq ""} {
          continue
        }
        # Keep the partitions' branches as routed, since repeaters timed on
        # estimated wires there clock the partitions late at FF once routed
        # and their inputs miss hold.
        if {[feeds_partition $net]} {
          continue
        }
        set far {}
        lassign [[driver $net] getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
          }
          # a pin beside the driver gains nothing from a repeater
          lassign [$iterm getAvgXY] found x y
          if {abs($x - $driver_x) + abs($y - $driver_y) < $near} {
            continue
          }
          set value [slew $iterm]
          if {$value > $limit} {
            lappend far [list $iterm $value far]
            set worst [expr {max($worst, $value)}]
          }
        }
        if {![llength $far]} {
          continue
        }
        # one repeater for each side of the driver along the wider spread,
        # since a centre between far pins on both sides is the driver itself
        set dxs {}
        set dys {}
        foreach sink $far {
          lassign [[lindex $sink 0] getAvgXY] found x y
          lappend dxs [expr {$x - $driver_x}]
          lappend dys [expr {$y - $driver_y}]
        }
        set spread_x [expr {[tcl::mathfunc::max {*}$dxs] - [tcl::mathfunc::min {*}$dxs]}]
        set spread_y [expr {[tcl::mathfunc::max {*}$dys] - [tcl::mathfunc::min {*}$dys]}]
        set offsets [expr {$spread_x >= $spread_y ? $dxs : $dys}]
        set low {}
        set high {}
        foreach sink $far offset $offsets {
          if {$offset < 0} {
            lappend low $sink
          } else {
            lappend high $sink
          }
        }
        foreach side [list $low $high] {
          if {[llength $side]} {
            repeat_far $net $side
            incr count
          }
        }
      }
    }
    utl::info FLW 1011 [format "clock balance: repeat pass %d, %d repeaters for pins over %.1f ps of slew (worst %.1f ps)" \
      $pass $count $limit $worst]
    incr total $count
    if {$count == 0} {
      break
    }
  }
  return $total
}

# mean arrival of the registers below the roots, at SS
proc hpf_balance::register_mean {roots} {
  set sum 0.0
  set count 0
  foreach root $roots {
    foreach group [groups $root] {
      foreach sink [lindex $group 1] {
        if {[lindex $sink 2] eq "register"} {
          set sum [expr {$sum + [lindex $sink 1]}]
          incr count
        }
      }
    }
  }
  return [expr {$sum / $count}]
}

# Report the spread of the groups about the register mean.
proc hpf_balance::report_routed {tag roots} {
  set mean [register_mean $roots]
  set offsets {}
  foreach root $roots {
    foreach group [groups $root] {
      lappend offsets [expr {[mean [lindex $group 1]] - $mean}]
    }
  }
  utl::info FLW 953 [format "clock balance %s: register mean %.1f ps at SS, %d groups from %.1f to %.1f ps about it" \
    $tag $mean [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  return $mean
}

# One pass on the routed arrivals. OFFSET places the target against the
# register mean, in ps. With TRIM at 0 no delay buffer comes out: on
# hpf_top-r28b remove_buffers stopped with GRT-0013 (a clock net of the
# partitions' tree not present in the incremental global route) on the
# first chain that it took out.
proc hpf_balance_routed {offset {trim 1}} {
  set block [ord::get_db_block]
  set hpf_balance::edits rsz
  set hpf_balance::trim $trim
  set roots {}
  foreach clock {core_clk} {
    set port [$block findBTerm $clock]
    if {$port ne "NULL"} {
      lappend roots [$port getNet]
    }
  }
  if {![llength $roots]} {
    utl::error FLW 950 "clock balance: no core_clk port"
  }
  set mean [hpf_balance::report_routed before $roots]
  set hpf_balance::planned {}

  # HPF_ECO_CLOCK_REPEAT_SLEW, in ps (0: off): repeaters on the long wires of
  # core_clk and of the clocks in HPF_ECO_CLOCK_REPEAT_ROOTS first, in up to
  # HPF_ECO_CLOCK_REPEAT_PASSES passes
  set far 0
  set repeat_slew [setting HPF_ECO_CLOCK_REPEAT_SLEW 0]
  if {$repeat_slew > 0} {
    set repeat_roots $roots
    foreach clock [setting HPF_ECO_CLOCK_REPEAT_ROOTS ""] {
      set port [$block findBTerm $clock]
      if {$port eq "NULL"} {
        utl::error FLW 1012 "clock balance: no $clock port to repeat"
      }
      lappend repeat_roots [$port getNet]
    }
    set far [hpf_balance::repeat_branches $repeat_roots $repeat_slew [setting HPF_ECO_CLOCK_REPEAT_PASSES 4]]
    set hpf_balance::arrivals {}
    set mean [hpf_balance::report_routed "after the repeaters" $roots]
  }

  # repeaters for the far registers
  foreach root $roots {
    foreach group [hpf_balance::groups $root] {
      lassign $group net sinks
      if {$net eq ""} {
        continue
      }
      set slow [lmap sink $sinks {
        expr {[lindex $sink 2] eq "register" && [hpf_balance::slew [lindex $sink 0]] > $hpf_balance::slew_limit ? $sink : [continue]}
      }]
      if {[llength $slow]} {
        hpf_balance::repeat_far $net $slow
        incr far
      }
    }
  }

  set unit [hpf_balance::unit_delay 20.0]
  set hpf_balance::target [expr {$mean + $offset}]
  set hpf_balance::doomed {}
  set hpf_balance::arrivals {}
  foreach root $roots {
    hpf_balance::groups $root
  }
  set added $hpf_balance::added
  set removed $hpf_balance::removed
  foreach root $roots {
    hpf_balance::route_plan $root $unit 0.0
  }
  # one name at a time: given a cell twice, remove_buffers crashed
  # (hpf_top-r28b)
  foreach name [lsort -unique $hpf_balance::doomed] {
    remove_buffers $name
    if {[llength [get_cells -quiet $name]]} {
      utl::error FLW 949 "clock balance: remove_buffers left $name in place"
    }
  }
  utl::info FLW 951 [format "clock balance: target %.1f ps at SS, %d delay buffers of %.1f ps added, %d taken out, %d repeaters for slew" \
    $hpf_balance::target [expr {$hpf_balance::added - $added}] $unit [expr {$hpf_balance::removed - $removed}] $far]
  set hpf_balance::edits odb
  set hpf_balance::arrivals {}
  set planned [lsort -real -index 0 $hpf_balance::planned]
  utl::info FLW 954 [format "clock balance planned: %d groups from %.1f to %.1f ps about the target" [llength $planned] \
    [expr {[lindex $planned 0 0] - $hpf_balance::target}] [expr {[lindex $planned end 0] - $hpf_balance::target}]]
  foreach entry [concat [lrange $planned 0 4] [lrange $planned end-9 end]] {
    utl::info FLW 955 [format "clock balance planned: %s at %.1f ps about the target" [lindex $entry 1] \
      [expr {[lindex $entry 0] - $hpf_balance::target}]]
  }
}
