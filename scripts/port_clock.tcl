# Clock insertion at the partition ports

set role $::env(PORT_ROLE)
set level $::env(PORT_LEVEL)
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set reports $::env(PORT_REPORTS)
file mkdir $reports
set summary [open $reports/$level.rpt w]

proc note {message} {
  puts "port_clock $::level/$::corner: $message"
  puts $::summary $message
  flush stdout
}

proc verdict {result detail} {
  set line "port_clock: $result $::level $::corner $detail"
  puts $line
  puts $::summary $line
  close $::summary
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# Insertion of the rising core_clk edge at a pin, midway between early and late
proc insertion {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    if {![regexp {(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock] || $clock ne "core_clk"} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Standard-cell registers on core_clk, by name, with their clock pins
proc registers {} {
  set found {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      continue
    }
    dict set found [get_full_name $cell] $pin
  }
  return $found
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Collect the inputs
set database $::env(PORT_DB)
set sdc $::env(PORT_SDC)
set libraries $::env(PORT_LIBERTY)
set parasitics $::env(PORT_PARASITICS)
set top_result $reports/hpf_top.result
set inputs [list $database $sdc {*}$libraries]
if {$parasitics ni {spef placement}} {
  verdict FAIL "parasitics must be spef or placement, not '$parasitics'"
}
if {$parasitics eq "spef"} {
  lappend inputs $::env(PORT_SPEF)
}
if {$role eq "partition"} {
  lappend inputs $top_result
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict FAIL "missing [join $missing {, }]"
}

if {[catch {
  # Load the design at one corner
  note "reading $database"
  read_db $database
  note "reading [llength $libraries] Liberty files"
  foreach library $libraries {
    read_liberty $library
  }
  if {$parasitics eq "spef"} {
    note "reading $::env(PORT_SPEF)"
    read_spef $::env(PORT_SPEF)
  } else {
    note "estimating parasitics from placement, clock wires on M5 as the flow estimates them"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  # Read a partition's constraints as its timing views are written, without a driving
  # cell on the clock port, because the top's tree drives that pin.
  if {$role eq "partition"} {
    set ::env(HPF_VIEW_SDC) 1
  }
  set ::clock_tree_built 1
  note "reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {![llength [get_clocks -quiet core_clk]]} {
    verdict FAIL "no clock core_clk in $sdc"
  }
  worst_slack -max
  worst_slack -min
} message]} {
  verdict FAIL $message
}

# At the top, measure the own registers and the clock at every partition pin
if {$role eq "top"} {
  set own {}
  set skipped 0
  dict for {name pin} [registers] {
    set time [insertion $pin]
    if {$time eq ""} {
      incr skipped
      continue
    }
    lappend own $time
  }
  if {![llength $own]} {
    verdict FAIL "no top register on a propagated core_clk"
  }
  if {$skipped} {
    note "$skipped registers without a rising core_clk edge left out"
  }
  lassign [statistics $own] count mean low high
  note [format "%d top registers, insertion mean %.1f min %.1f max %.1f ps" $count $mean $low $high]

  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set partition [[$inst getMaster] getName]
    if {$partition ni {hpf_lane hpf_filter}} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins -quiet $name/core_clk]
    set arrival [expr {[llength $pin] ? [insertion $pin] : ""}]
    if {$arrival eq ""} {
      verdict FAIL "no core_clk arrival at $name/core_clk"
    }
    set vertex [lindex [$pin vertices] 0]
    set early [sta::time_sta_ui [$vertex slew rise min]]
    set late [sta::time_sta_ui [$vertex slew rise max]]
    note [format "%s (%s): clock at the pin %.1f ps, slew %.1f to %.1f ps" $name $partition $arrival $early $late]
    dict set pins $name [dict create partition $partition arrival $arrival early_slew $early late_slew $late]
  }
  if {![dict size $pins]} {
    verdict FAIL "no instance of hpf_lane or hpf_filter in the top"
  }

  set stream [open $top_result w]
  puts $stream [dict create mode $mode corner $corner mean $mean pins $pins]
  close $stream
  verdict PASS [format "top mean %.1f ps over %d registers, %d partition pins" $mean $count [dict size $pins]]
}

# In a partition, take the top's figures for each of its instances
set stream [open $top_result]
set top [read $stream]
close $stream
if {[catch {dict get $top pins} pins] || [dict get $top corner] ne $corner || [dict get $top mode] ne $mode} {
  verdict FAIL "$top_result is not a $mode $corner result"
}
set top_mean [dict get $top mean]
set copies [dict filter $pins script {name figures} {expr {[dict get $figures partition] eq $level}}]
if {![dict size $copies]} {
  verdict FAIL "the top has no instance of $level"
}

# Leave out clocks and ports held by case analysis
set data_inputs {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin] || [sta::pin_case_logic_value $pin] ne "X"} {
    note "leaving out [get_full_name $port]"
    continue
  }
  lappend data_inputs $port
}

# Find the registers behind the inputs and ahead of the outputs
set capture {}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells -flat -trace_arcs enabled] {
  dict set capture [get_full_name $cell] 1
}
set launch {}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs enabled] {
  dict set launch [get_full_name $cell] 1
}
set port_registers {}
dict for {name pin} [registers] {
  set in [dict exists $capture $name]
  set out [dict exists $launch $name]
  if {$in || $out} {
    dict set port_registers $name [dict create pin $pin side [expr {$in && $out ? "both" : ($in ? "in" : "out")}]]
  }
}
if {![dict size $port_registers]} {
  verdict FAIL "no register on a port path"
}
note "[dict size $port_registers] port registers, [dict size $capture] cells behind inputs, [dict size $launch] ahead of outputs"

# Measure them at the slew that each instance's pin gets, and compare with the top
set limit $::env(PORT_LIMIT)
set insertions {}
set rows {}
set failures 0
dict for {name figures} $copies {
  set_input_transition -min [dict get $figures early_slew] [get_ports core_clk]
  set_input_transition -max [dict get $figures late_slew] [get_ports core_clk]
  worst_slack -max
  worst_slack -min
  set values {}
  dict for {register entry} $port_registers {
    set time [insertion [dict get $entry pin]]
    if {$time eq ""} {
      verdict FAIL "$register has no propagated core_clk"
    }
    dict set insertions $register $name $time
    lappend values $time
  }
  lassign [statistics $values] count mean low high
  set arrival [dict get $figures arrival]
  set difference [expr {$arrival + $mean - $top_mean}]
  set mark [expr {abs($difference) > $limit ? "over" : "ok"}]
  if {$mark eq "over"} {
    incr failures
  }
  lappend rows [list $name $arrival $mean $low $high $difference $mark]
}

# Write every register's insertion for each instance
set table [open $reports/$level.registers w]
puts $table [format "%-6s  %s  %s" side [join [lmap name [dict keys $copies] {format %10s $name}] "  "] register]
dict for {register entry} $port_registers {
  set times [lmap name [dict keys $copies] {format %10.1f [dict get $insertions $register $name]}]
  puts $table [format "%-6s  %s  %s" [dict get $entry side] [join $times "  "] $register]
}
close $table

note [format "%-10s  %8s  %8s  %8s  %8s  %8s  %10s  %10s" instance "at pin" mean min max spread "top mean" difference]
set worst ""
foreach row $rows {
  lassign $row name arrival mean low high difference mark
  note [format "%-10s  %8.1f  %8.1f  %8.1f  %8.1f  %8.1f  %10.1f  %+10.1f  %s" $name $arrival $mean $low $high \
    [expr {$high - $low}] $top_mean $difference $mark]
  if {$worst eq "" || abs($difference) > abs([lindex $worst 1])} {
    set worst [list $name $difference]
  }
}
note "insertion of each port register is listed in $reports/$level.registers"

set figures [format "worst difference %+.1f ps at %s, limit %s ps" [lindex $worst 1] [lindex $worst 0] $limit]
if {$failures} {
  verdict FAIL $figures
}
verdict PASS $figures
