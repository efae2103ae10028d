# Partition input slews and header bus wires on the global routes

proc probe_header_wires {report} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]

  # Count each block's inputs over the slew limit, at the worst corner.
  set limit $::env(HPF_PROBE_SLEW_LIMIT)
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set count 0
    set worst 0.0
    set worst_pin -
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        incr count
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [[$iterm getMTerm] getName]
      }
    }
    puts $report [format "slew %-24s %4d inputs over %.0f ps, worst %s at %.1f ps" $name $count $limit $worst_pin $worst]
  }

  # Measure the nets into the lanes' header pins against their pins' half-perimeter.
  set column_nets [dict create west {} east {}]
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} column {west east west east} {
    set inst [$block findInst $lane]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match "hdr_data*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict lappend column_nets $column [[$iterm getNet] getName]
      }
    }
  }
  set wires $::env(REPORTS_DIR)/grt_header_wires.txt
  set names [lsort -unique [concat [dict get $column_nets west] [dict get $column_nets east]]]
  if {$names eq {}} {
    puts $report "header nets: none found"
    return
  }
  # Each net is passed as its database object: by name, report_wire_length
  # looks nets up through get_nets, which missed the 688 whose names hold
  # escaped bus brackets on hpf_top-xc.
  grt::create_wl_report_file $wires 0
  foreach net_name $names {
    grt::report_net_wire_length [$block findNet $net_name] 1 0 0 $wires
  }
  set routed [dict create]
  set handle [open $wires]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^grt:\s+(\S+)\s+(\S+)} $line -> net_name length] && [string is double -strict $length]} {
      dict set routed $net_name $length
    }
  }
  close $handle
  foreach column {west east} {
    set nets [lsort -unique [dict get $column_nets $column]]
    set total_routed 0.0
    set total_hpwl 0.0
    set over_half 0
    set over_double 0
    set missing 0
    foreach net_name $nets {
      if {![dict exists $routed $net_name]} {
        incr missing
        continue
      }
      set net [$block findNet $net_name]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      }
      set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set length [dict get $routed $net_name]
      set total_routed [expr {$total_routed + $length}]
      set total_hpwl [expr {$total_hpwl + $hpwl}]
      if {$length > 1.5 * $hpwl} {
        incr over_half
      }
      if {$length > 2.0 * $hpwl} {
        incr over_double
      }
    }
    puts $report [format "header %s: %d nets, global routes %.1f mm, half-perimeter %.1f mm, %d over 1.5x, %d over 2x, %d without a route" \
      $column [llength $nets] [expr {$total_routed / 1000.0}] [expr {$total_hpwl / 1000.0}] $over_half $over_double $missing]
  }
}

# The worst setup and hold endpoints on the global routes, counted by the
# first part of their names (the top's unit or partition), and the worst
# three paths of each in full in grt_paths_max.rpt and grt_paths_min.rpt.
proc probe_paths {delay report} {
  set check [dict get {max setup min hold} $delay]
  set paths $::env(REPORTS_DIR)/grt_paths_$delay.rpt
  sta::redirect_file_begin $paths
  report_checks -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -format end
  report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  set handle [open $paths]
  set text [read $handle]
  close $handle
  set failing [dict create]
  set total 0
  set worst 0.0
  set parsed 0
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line]} {
      break
    }
    if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
      incr parsed
      if {$slack < 0} {
        incr total
        set worst [expr {min($worst, $slack)}]
        set unit [lindex [split $endpoint "/."] 0]
        dict incr failing $unit
      }
    }
  }
  if {$parsed == 0} {
    error "no endpoint line read from $paths"
  }
  puts $report [format "%s: %d endpoints under 0 among the %d worst, worst %.1f ps (paths in %s)" \
    $check $total $parsed $worst [file tail $paths]]
  foreach unit [lsort [dict keys $failing]] {
    puts $report [format "%s %-28s %5d endpoints under 0" $check $unit [dict get $failing $unit]]
  }
}

# A failed probe leaves its error in the report and stops nothing.
set report_name $::env(REPORTS_DIR)/grt_probe.rpt
set report [open $report_name w]
foreach probe {probe_header_wires {probe_paths max} {probe_paths min}} {
  if {[catch {{*}$probe $report} message]} {
    puts $report "$probe FAILED: $message"
    utl::warn FLW 995 "grt probe failed: $message"
  }
}
close $report
utl::info FLW 996 "grt probe in $report_name"
