# Hand-off SDC and pin places

set level $::env(HPF_LEVEL)
set mode $::env(HPF_MODE)
set out $::env(HPF_OUT)
set results $::env(HPF_RESULTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "handoff: $level, mode $mode, from $results"

# read the slow corner, the macros and the routed database
foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_*.lib* $lib_dir/fakeram7_*.lib] {
  read_liberty $lib
}
# The top reads the partitions' views of the runs that it was built with.
if {$level eq "hpf_top"} {
  foreach part {hpf_lane hpf_filter} variable {HPF_LANE_VIEWS HPF_FILTER_VIEWS} {
    read_liberty $::env($variable)/${part}_slow.lib
  }
}
read_db $results/6_final.odb

# read the parasitics first, since the mode's SDC picks its mean-arrival registers by timing
read_spef $results/6_final.spef

# read the mode's constraints as the flow and sign-off do, tree built
set ::clock_tree_built 1
source constraints/$level/$mode.sdc
write_sdc -no_timestamp $out/${level}_$mode.sdc
puts "handoff: wrote $out/${level}_$mode.sdc"

# Write each signal pin's shape once, from the functional session.
if {$mode ne "func"} {
  exit 0
}
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set file [open $out/${level}_ports.tsv w]
puts $file "database\t[file normalize $results/6_final.odb]"
puts $file [format "die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [format "pin\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
  }
  incr count
}
close $file
puts "handoff: wrote $out/${level}_ports.tsv ($count signal ports)"
