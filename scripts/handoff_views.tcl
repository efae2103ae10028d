# Hand-off SDC, pin order and port budgets

set level $::env(HPF_LEVEL)
set mode $::env(HPF_MODE)
set out $::env(HPF_OUT)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
puts "handoff: $level, mode $mode"

# Read the slow corner, the macros and the routed database
foreach lib [glob $lib_dir/*SS*.lib* $lib_dir/fakeram7_*.lib] {
  read_liberty $lib
}
if {$level eq "hpf_top"} {
  foreach part {hpf_lane hpf_filter} {
    set run [expr {[info exists ::env(HPF_PART_RUN)] ? $::env(HPF_PART_RUN) : "main"}]
    read_liberty build/flow/$part/$run/results/asap7/$part/base/${part}_slow.lib
  }
}
read_db $::env(HPF_DB)

# Read the mode's constraints as the flow and sign-off do, tree built
set ::clock_tree_built 1
source constraints/$level/$mode.sdc
write_sdc -no_timestamp $out/${level}_$mode.sdc
puts "handoff: wrote $out/${level}_$mode.sdc"

# Pin order and budgets, once, in func mode
if {$mode ne "func"} {
  exit 0
}
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set sigtype [$bterm getSigType]
  if {$sigtype in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set layer [[$box getTechLayer] getName]

  # edge of the pin, and its place along that edge (within 1 um of the edge)
  if {$x <= [$die xMin] + $micron} {
    set edge west
    set along $y
  } elseif {$x >= [$die xMax] - $micron} {
    set edge east
    set along $y
  } elseif {$y <= [$die yMin] + $micron} {
    set edge south
    set along $x
  } else {
    set edge north
    set along $x
  }

  # budget of the port, in ps
  set port [get_ports [$bterm getName]]
  set direction [get_property $port direction]
  set budget ""
  if {[$bterm getName] ni {core_clk pclk}} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max]
    } else {
      set paths [find_timing_paths -to $port -path_delay max]
    }
    if {[llength $paths] > 0} {
      set budget [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  lappend rows [list $edge $along [$bterm getName] $direction $layer [format %.3f [expr {$x / $micron}]] [format %.3f [expr {$y / $micron}]] $budget]
}

# Write the table in order along each edge
set file [open $out/${level}_pins.csv w]
puts $file "# Pin order and port slack of $level, written by scripts/handoff_views.tcl from the routed database"
puts $file "edge,order,pin,direction,layer,x_um,y_um,slack_ps_func_slow"
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y slack
    puts $file "$edge,$order,$name,$direction,$layer,$x,$y,$slack"
    incr order
  }
}
close $file
puts "handoff: wrote $out/${level}_pins.csv ([llength $rows] pins)"
