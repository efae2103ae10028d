# Scan chain stitch

set block [ord::get_db_block]
set level [$block getName]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set chain_limit 450

# Buffers and inverters are looked through when nets are traced.
proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Name the input port behind a pin, through buffers and clock gates.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_buffer $inst]} {
      set net [[scan_input_pin $inst] getNet]
    } else {
      return "gate:[$inst getName]"
    }
  }
  return "undriven"
}

# First cell or port behind a pin that is not a buffer or inverter
proc scan_data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[scan_input_pin [$driver getInst]] getNet]
  }
  return ""
}

# Scan flops whose D pin a net reaches, through buffers and inverters.
proc scan_flop_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[scan_is_buffer $inst]} {
      lappend flops {*}[scan_flop_loads [[scan_output_pin $inst] getNet]]
    }
  }
  return $flops
}

# Delete the tie cell and buffers that drove a scan_out port.
proc scan_remove_constant {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [scan_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } elseif {[scan_is_buffer $inst]} {
    set upstream [[scan_input_pin $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    scan_remove_constant $upstream
  }
}

proc scan_is_constant {net} {
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return 1
  }
  if {[scan_is_buffer $inst]} {
    return [scan_is_constant [[scan_input_pin $inst] getNet]]
  }
  return 0
}

# Find the free chain ports. A chain bit has a scan_in that nothing reads
# (or only a port buffer whose output nothing reads) and a constant scan_out.
# At the top, the partitions' bits are wired in the RTL and are not free.
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\\?\[(\d+)\\?\]$} [$bterm getName] -> bit]} {
    dict set scan_outputs $bit $bterm
  }
}
set bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> bit]} {
    continue
  }
  set head [$bterm getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in_$bit"]
    $bterm connect $head
  }
  set loads [scan_loads $head]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set head [[scan_output_pin [[lindex $loads 0] getInst]] getNet]
    set loads [scan_loads $head]
  }
  if {[llength $loads] > 0 || [lsearch [lmap port [$head getBTerms] {$port getIoType}] OUTPUT] >= 0} {
    continue
  }
  if {![dict exists $scan_outputs $bit]} {
    utl::error FLW 926 "scan_in\[$bit\] has no scan_out\[$bit\]"
  }
  set out [dict get $scan_outputs $bit]
  if {[$out getNet] eq "NULL" || ![scan_is_constant [$out getNet]]} {
    utl::error FLW 910 "scan_in\[$bit\] is unread but scan_out\[$bit\] is not tied to a constant"
  }
  lappend bits [list $bit $head $bterm $out]
}
set bits [lsort -integer -index 0 $bits]
set chain_count [llength $bits]
if {$chain_count == 0} {
  utl::error FLW 911 "$level has no free scan_in and scan_out pair"
}

# Collect scan flops with their clock port and position
set flops {}
set stray_enable {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set clock [scan_source [$inst findITerm CLK]]
  dict set flops $inst [list $clock $x $y]
  if {[scan_source [$inst findITerm SE]] ne "scan_en"} {
    lappend stray_enable [$inst getName]
  }
}
if {[llength $stray_enable] > 0} {
  utl::error FLW 921 "[llength $stray_enable] scan flops have SE off scan_en, first [lindex $stray_enable 0]"
}

# Find the synchronizer first stages: flops named so by hpf_sync, flops
# whose D comes from a flop of another clock, and flops whose D comes from
# an asynchronous input port (SCAN_ASYNC_INPUTS, the top's reset pins).
set async_inputs {}
if {[info exists ::env(SCAN_ASYNC_INPUTS)]} {
  set async_inputs $::env(SCAN_ASYNC_INPUTS)
}
set sync_first {}
dict for {inst info} $flops {
  set source [scan_data_source [$inst findITerm D]]
  if {[string match *first_stage* [$inst getName]]} {
    lappend sync_first $inst
  } elseif {$source in $async_inputs} {
    lappend sync_first $inst
  } elseif {[string match *dbITerm $source] && [dict exists $flops [$source getInst]]} {
    if {[lindex [dict get $flops [$source getInst]] 0] ne [lindex $info 0]} {
      lappend sync_first $inst
    }
  }
}
utl::info FLW 925 "$level: [llength $sync_first] synchronizer first stages"

# Pair every synchronizer first stage with the second stage that follows it.
# The first stage must drive nothing but the second stage, so the pair is
# kept together in the chain with the first stage never at the end.
set second_of {}
set paired {}
foreach first $sync_first {
  set next [lsort -unique [scan_flop_loads [[$first findITerm QN] getNet]]]
  if {[llength $next] != 1} {
    utl::error FLW 912 "synchronizer stage [$first getName] drives [llength $next] flops, not one"
  }
  if {[lindex [dict get $flops $first] 0] ne [lindex [dict get $flops [lindex $next 0]] 0]} {
    utl::error FLW 923 "synchronizer stages [$first getName] and [[lindex $next 0] getName] have different clocks"
  }
  dict set second_of $first [lindex $next 0]
  dict set paired [lindex $next 0] $first
}

# Group single flops and synchronizer pairs by clock port
set domains {}
dict for {inst info} $flops {
  if {[dict exists $paired $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lassign $info clock x y
  dict lappend domains $clock [list $members $x $y]
}

foreach clock [dict keys $domains] {
  if {$clock ni {core_clk pclk}} {
    utl::warn FLW 922 "[llength [dict get $domains $clock]] flops are clocked from $clock, which gets chains of its own"
  }
}

# Share the chains among the domains: one each, then the rest one at a time
# to the domain with the longest chains.
set shares {}
set flop_count 0
dict for {clock elements} $domains {
  set count 0
  foreach element $elements {
    incr count [llength [lindex $element 0]]
  }
  dict set shares $clock [list $count 1]
  incr flop_count $count
}
if {[dict size $shares] > $chain_count} {
  utl::error FLW 913 "$level has [dict size $shares] clock domains but only $chain_count chains"
}
for {set spare [expr {$chain_count - [dict size $shares]}]} {$spare > 0} {incr spare -1} {
  set worst ""
  set worst_length 0
  dict for {clock share} $shares {
    lassign $share count chains
    if {$count / double($chains) > $worst_length} {
      set worst $clock
      set worst_length [expr {$count / double($chains)}]
    }
  }
  dict set shares $worst [list [lindex [dict get $shares $worst] 0] [expr {[lindex [dict get $shares $worst] 1] + 1}]]
}
utl::info FLW 914 "$level: $flop_count scan flops on $chain_count chains"
if {$flop_count > $chain_count * $chain_limit} {
  utl::warn FLW 915 "$level has $flop_count scan flops, more than $chain_count chains of $chain_limit can hold: its scan port count must grow"
}

# Walk each chain out from the scan pins' edge and back, so that both ends
# stay near the pins. Chains are cut from stripes that run away from that
# edge, and each half stripe is walked in bands of two rows.
set die [$block getDieArea]
set die_x [list [expr {[$die xMin] / $micron}] [expr {[$die xMax] / $micron}]]
set die_y [list [expr {[$die yMin] / $micron}] [expr {[$die yMax] / $micron}]]
set pin_x 0.0
set pin_y 0.0
foreach entry $bits {
  set pin_box [[lindex $entry 2] getBBox]
  set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron / $chain_count}]
  set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron / $chain_count}]
}
set edge_distance [dict create \
  south [expr {$pin_y - [lindex $die_y 0]}] north [expr {[lindex $die_y 1] - $pin_y}] \
  west [expr {$pin_x - [lindex $die_x 0]}] east [expr {[lindex $die_x 1] - $pin_x}]]
set edge [lindex [lsort -real -stride 2 -index 1 $edge_distance] 0]
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight] / $micron}]
utl::info FLW 916 "$level: scan pins on the $edge edge, chains run in stripes away from it"

set groups {}
dict for {clock elements} $domains {
  lassign [dict get $shares $clock] count chains

  # Express positions as (across, depth): along the pin edge, and away from it
  set placed {}
  foreach element $elements {
    lassign $element members x y
    switch $edge {
      north { set position [list $x [expr {[lindex $die_y 1] - $y}]] }
      south { set position [list $x [expr {$y - [lindex $die_y 0]}]] }
      west  { set position [list $y [expr {$x - [lindex $die_x 0]}]] }
      east  { set position [list $y [expr {[lindex $die_x 1] - $x}]] }
    }
    lappend placed [list $members {*}$position]
  }
  set placed [lsort -real -index 1 $placed]

  # Cut stripes of equal flop count
  set done 0
  set stripe {}
  set stripe_index 0
  foreach element $placed {
    lappend stripe $element
    incr done [llength [lindex $element 0]]
    if {$done >= ($stripe_index + 1) * $count / double($chains) - 0.5 || $element eq [lindex $placed end]} {
      lappend groups [list $clock $stripe]
      set stripe {}
      incr stripe_index
    }
  }
}

if {[llength $groups] != $chain_count} {
  utl::error FLW 924 "[llength $groups] stripes cut for $chain_count chains"
}

# Order each stripe: out along its low half, back along its high half
set chains {}
foreach group $groups {
  lassign $group clock stripe
  set middle [lindex [lsort -real [lmap element $stripe {lindex $element 1}]] [expr {[llength $stripe] / 2}]]
  set outward {}
  set inward {}
  foreach element $stripe {
    lassign $element members across depth
    set row [expr {int($depth / $band)}]
    if {$across < $middle} {
      lappend outward [list $members [expr {$row % 2 ? -$across : $across}] $row]
    } else {
      lappend inward [list $members [expr {$row % 2 ? $across : -$across}] $row]
    }
  }
  set outward [lsort -integer -index 2 [lsort -real -index 1 $outward]]
  set inward [lsort -integer -decreasing -index 2 [lsort -real -index 1 $inward]]
  set order {}
  foreach element [concat $outward $inward] {
    lappend order {*}[lindex $element 0]
  }
  set centre [expr {[lindex [lindex $stripe 0] 1] + [lindex [lindex $stripe end] 1]}]
  lappend chains [list $centre $clock $order]
}

# Match stripes to pins in the same order along the edge
set pins {}
foreach entry $bits {
  set pin_box [[lindex $entry 2] getBBox]
  if {$edge in {north south}} {
    lappend pins [list $entry [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]]
  } else {
    lappend pins [list $entry [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
  }
}
set pins [lsort -real -index 1 $pins]
set chains [lsort -real -index 0 $chains]

# Connect SI to the previous QN, and the last QN to scan_out
set report_file "$::env(REPORTS_DIR)/scan_chains.rpt"
set report [open $report_file w]
puts $report "# Scan chains of $level, in shift order from scan_in"
puts $report "level\t$level"
foreach chain $chains pin $pins {
  lassign [lindex $pin 0] bit head in_term out_term
  lassign $chain centre clock order

  set previous $head
  set box [$in_term getBBox]
  set last_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set last_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set wire 0.0
  set lines {}
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
    lassign [dict get $flops $inst] flop_clock x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    if {[dict exists $second_of $inst]} {
      set role sync_first
    } elseif {[dict exists $paired $inst]} {
      set role sync_second
    } else {
      set role -
    }
    lappend lines "flop\t$bit\t$position\t[$inst getName]\t$role"
    incr position
  }
  if {[dict exists $second_of [lindex $order end]]} {
    utl::error FLW 917 "chain $bit ends on synchronizer stage [[lindex $order end] getName]"
  }

  # Feed the port buffer, or the port itself, from the last flop
  set out_net [$out_term getNet]
  set driver [scan_driver $out_net]
  if {$driver ne "" && [scan_is_buffer [$driver getInst]]} {
    set buffer_input [scan_input_pin [$driver getInst]]
    set constant [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set constant $out_net
    $out_term disconnect
    $out_term connect $previous
  }
  scan_remove_constant $constant
  set box [$out_term getBBox]
  set wire [expr {$wire + abs(([$box xMin] + [$box xMax]) / 2.0 / $micron - $last_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $micron - $last_y)}]

  set length [llength $order]
  puts $report [format "chain\t%d\t%s\t%d\t%d\t%.0f" $bit $clock $length [expr {$length % 2}] $wire]
  puts $report [join $lines "\n"]
  utl::info FLW 918 [format "chain %2d: %s, %d flops, about %.0f um" $bit $clock $length $wire]
  if {$length > $chain_limit} {
    utl::warn FLW 919 "chain $bit holds $length flops, over the limit of $chain_limit"
  }
}
close $report
utl::info FLW 920 "chain report written to $report_file"
