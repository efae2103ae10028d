# Flat timing across the partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/flat_timing.rpt w]
set began [clock seconds]

proc note {message} {
  puts "flat_timing $::mode/$::corner [expr {[clock seconds] - $::began}] s: $message"
  puts $::summary $message
  flush stdout
}

proc verdict {result detail} {
  set line "flat_timing: $result $::mode $::corner $detail"
  puts $line
  puts $::summary $line
  close $::summary
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# Collect the inputs
set top_dir $::env(FLAT_TOP)
set partitions [dict create hpf_lane $::env(FLAT_LANE) hpf_filter $::env(FLAT_FILTER)]
set sdc $::env(FLAT_SDC)
set libraries $::env(FLAT_LIBERTY)
set spef_override [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : {}}]

set inputs [list $sdc $top_dir/6_final.v $top_dir/6_final.spef]
dict for {module dir} $partitions {
  lappend inputs $dir/6_final.v $dir/6_final.spef
}
dict for {instance file} $spef_override {
  lappend inputs $file
}
lappend inputs {*}$libraries
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict FAIL "missing [join $missing {, }]"
}
if {![llength $libraries]} {
  verdict FAIL "no Liberty files given"
}
if {$corner ni {slow fast}} {
  verdict FAIL "unknown corner $corner (slow or fast)"
}

# Loads on the net of a driver pin or top input port, "none" where the pin has no net
proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
  } elseif {[llength [get_ports -quiet $name]]} {
    set nets [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found in the netlist"
  }
  if {![llength $nets]} {
    return none
  }
  set net_name [get_full_name [lindex $nets 0]]
  with_output_to_variable text [list report_net $net_name]
  if {![regexp {Number of loads: (\d+)} $text -> loads]} {
    error "no load count in report_net $net_name"
  }
  return $loads
}

# Worst slack, total negative slack and failing endpoints of one check
proc check_figures {path_delay} {
  set wns [worst_slack -$path_delay]
  if {$wns > 1e20} {
    return [dict create wns n/a tns 0.0 violations 0]
  }
  return [dict create wns [format %.1f $wns] \
    tns [format %.1f [total_negative_slack -$path_delay]] \
    violations [sta::endpoint_violation_count $path_delay]]
}

# Worst slack of the paths through a partition port, and where that path runs
proc boundary_slack {path_delay check ports} {
  set ends [find_timing_paths -path_delay $path_delay -through $ports -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    note "no $check path crosses a partition port"
    return n/a
  }
  set end [lindex $ends 0]
  set path [$end path]
  set slack [format %.1f [sta::time_sta_ui [$end slack]]]
  note "worst $check path across a partition port: $slack ps, [get_full_name [[$path start_path] pin]] -> [get_full_name [$path pin]]"
  return $slack
}

# List the ten worst paths of a check
proc worst_paths {path_delay check} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  note "ten worst $check paths (slack ps, startpoint, endpoint):"
  foreach end [lrange $ends 0 9] {
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    note [format "  %8.1f  %s -> %s" [sta::time_sta_ui [$end slack]] $start [get_full_name [$path pin]]]
  }
  report_checks -path_delay $path_delay -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $::reports/worst_$check.rpt
}

if {[catch {
  # Read one corner's libraries, standard cells first for their ps and fF units
  define_corners $corner
  note "reading [llength $libraries] Liberty files"
  foreach library $libraries {
    read_liberty -corner $corner $library
  }

  # Link the top with the partitions' netlists as its modules
  note "reading $top_dir/6_final.v"
  read_verilog $top_dir/6_final.v
  dict for {module dir} $partitions {
    note "reading $dir/6_final.v"
    read_verilog $dir/6_final.v
  }
  link_design hpf_top

  # Find every placed copy of each partition
  set copies {}
  foreach cell [get_cells *] {
    set module [get_property $cell ref_name]
    if {[dict exists $partitions $module]} {
      dict lappend copies $module [get_full_name $cell]
    }
  }
  foreach module [dict keys $partitions] {
    if {![dict exists $copies $module]} {
      verdict FAIL "hpf_top has no instance of $module"
    }
  }

  # Read the top's SPEF before the partitions' and time nothing until all are
  # read. A boundary net is joined across the levels only in that order, and
  # a driver whose delay was already calculated keeps its earlier load.
  # No file is read with -corner, since in this OpenSTA each such read
  # replaces what the corner held and only the last file would stay.
  note "reading $top_dir/6_final.spef"
  read_spef $top_dir/6_final.spef
  dict for {module instances} $copies {
    foreach instance $instances {
      set file [dict get $partitions $module]/6_final.spef
      if {[dict exists $spef_override $instance]} {
        set file [dict get $spef_override $instance]
      }
      note "reading $file for $instance ($module)"
      read_spef -path $instance $file
    }
  }

  # Sort the drivers that lack parasitics by whether their net has a load
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set stream [open $reports/annotation.rpt]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set section ""
  set unannotated {}
  set partial {}
  set counted {}
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counted unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counted partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated $name
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } else {
      error "unparsed line in $reports/annotation.rpt: $line"
    }
  }
  if {![dict exists $counted unannotated] || ![dict exists $counted partial]
      || [dict get $counted unannotated] != [llength $unannotated]
      || [dict get $counted partial] != [llength $partial]} {
    error "driver counts in $reports/annotation.rpt do not match its lists"
  }
  set loaded $partial
  set unloaded [open $reports/unloaded.rpt w]
  set without_net 0
  set without_load 0
  foreach name $unannotated {
    set loads [driver_loads $name]
    if {$loads eq "none"} {
      incr without_net
      puts $unloaded "no net   $name"
    } elseif {$loads == 0} {
      incr without_load
      puts $unloaded "no load  $name"
    } else {
      lappend loaded $name
    }
  }
  close $unloaded
  set stream [open $reports/unannotated.rpt w]
  puts $stream [join $loaded \n]
  close $stream
  note "[llength $unannotated] drivers without parasitics, $without_net of them on no net and $without_load driving no load (listed in $reports/unloaded.rpt)"
  note "[llength $loaded] loaded drivers not fully annotated (listed in $reports/unannotated.rpt)"

  # Read the constraints with the tree built, so port delays follow its mean arrival
  set ::clock_tree_built 1
  note "reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Measure setup and hold, over all paths and through the partition ports
  set setup [check_figures max]
  set hold [check_figures min]
  set ports {}
  dict for {module instances} $copies {
    foreach instance $instances {
      lappend ports {*}[get_pins $instance/*]
    }
  }
  note "checks measured, tracing [llength $ports] partition ports"
  set boundary_setup [boundary_slack max setup $ports]
  set boundary_hold [boundary_slack min hold $ports]
}  message]} {
  verdict FAIL "error: $message"
}

set figures [format "setup %s tns %s (%d endpoints) hold %s tns %s (%d endpoints) boundary setup %s hold %s unannotated %d" \
  [dict get $setup wns] [dict get $setup tns] [dict get $setup violations] \
  [dict get $hold wns] [dict get $hold tns] [dict get $hold violations] \
  $boundary_setup $boundary_hold [llength $loaded]]
note "$figures (ps)"
worst_paths max setup
worst_paths min hold

# Judge
set result PASS
if {[llength $loaded] > 0} {
  set result FAIL
}
foreach slack [list [dict get $setup wns] [dict get $hold wns]] {
  if {$slack ne "n/a" && $slack < 0} {
    set result FAIL
  }
}
if {[dict get $setup wns] eq "n/a" && [dict get $hold wns] eq "n/a"} {
  verdict FAIL "no constrained path: $figures"
}
verdict $result $figures
