# Flat timing across the partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/flat_timing.rpt w]

proc note {message} {
  puts "flat_timing $::mode/$::corner: $message"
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
  verdict FAIL "wns n/a: missing [join $missing {, }]"
}
if {![llength $libraries]} {
  verdict FAIL "wns n/a: no Liberty files given"
}
if {![dict exists {slow max fast min} $corner]} {
  verdict FAIL "wns n/a: unknown corner (slow or fast)"
}
set path_delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $path_delay]

if {[catch {
  # Read one corner's libraries, standard cells first for their ps and fF units
  note "reading [llength $libraries] Liberty files"
  foreach library $libraries {
    read_liberty $library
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
      verdict FAIL "wns n/a: hpf_top has no instance of $module"
    }
  }

  # Annotate the top, then each copy from its own path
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

  # Count drivers without parasitics
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set stream [open $reports/annotation.rpt]
  set annotation [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    verdict FAIL "wns n/a: unparsed $reports/annotation.rpt"
  }
  set unannotated [expr {$unannotated + $partial}]
  note "$unannotated drivers not fully annotated (listed in $reports/annotation.rpt)"

  # Read the constraints with the tree built, so port delays follow its mean arrival
  set ::clock_tree_built 1
  note "reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Measure the corner's own check
  set wns [worst_slack -$path_delay]
  set tns [total_negative_slack -$path_delay]
  set violations [sta::endpoint_violation_count $path_delay]
}  message]} {
  verdict FAIL "wns n/a: $message"
}

if {$wns > 1e20} {
  verdict FAIL "wns n/a: no constrained $check path"
}
set figures [format "wns %.1f tns %.1f violations %d unannotated %d" $wns $tns $violations $unannotated]
note "$check: $figures (ps)"

# List the ten worst paths
set ends [find_timing_paths -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
note "ten worst $check paths (slack ps, startpoint, endpoint):"
foreach end [lrange $ends 0 9] {
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  note [format "  %8.1f  %s -> %s" [sta::time_sta_ui [$end slack]] $start [get_full_name [$path pin]]]
}
report_checks -path_delay $path_delay -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/worst_path.rpt

# Judge
if {$unannotated > 0 || $wns < 0} {
  verdict FAIL $figures
}
verdict PASS $figures
