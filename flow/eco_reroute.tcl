# Routing ECO: route named nets again around a keep-out
#
# Detailed routing can end with a violation that its last iterations do not
# mend (hpf_filter-r16: one M4 short, a via beside a packet-memory pin edge).
# This stage reads the routed database after the timing ECO, removes the
# wires of the nets that the level's flow/LEVEL/reroute.tcl names, puts a
# routing keep-out on each box that file gives, routes those nets again,
# removes the keep-outs and writes the database back for fill. Every other
# net keeps its wires.
#
# flow/LEVEL/reroute.tcl sets hpf_reroute to a list of
#   {net {layer lx ly ux uy} ...}
# in microns.
source $::env(SCRIPTS_DIR)/load.tcl
set routed $::env(RESULTS_DIR)/5_2_route.odb
set kept $::env(RESULTS_DIR)/5_2_route_pre_reroute.odb
set stamp $::env(RESULTS_DIR)/5_2_reroute.done
if {[file exists $stamp] && [file mtime $stamp] >= [file mtime $routed]} {
  utl::info FLW 960 "reroute: already applied to $routed"
  exit
}
file copy -force $routed $kept
load_design 5_2_route_pre_reroute.odb 5_1_grt.sdc
source $::env(HPF_REROUTE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set keepouts {}
set nets 0
foreach entry $hpf_reroute {
  set name [lindex $entry 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # the database keeps the bus brackets of a flattened name escaped
    set net [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 961 "reroute: no net $name"
  }
  foreach box [lrange $entry 1 end] {
    lassign $box layer lx ly ux uy
    set tl [$tech findLayer $layer]
    if {$tl eq "NULL"} {
      utl::error FLW 962 "reroute: no layer $layer"
    }
    lappend keepouts [odb::dbObstruction_create $block $tl \
      [expr {round($lx * $micron)}] [expr {round($ly * $micron)}] \
      [expr {round($ux * $micron)}] [expr {round($uy * $micron)}]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr nets
}
utl::info FLW 963 "reroute: $nets nets without wires, [llength $keepouts] keep-outs"

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_reroute_drc.rpt -verbose 1

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
if {![design_is_routed]} {
  utl::error FLW 964 "reroute: the design has unrouted nets"
}
orfs_write_db $routed
close [open $stamp w]
utl::info FLW 965 "reroute: $nets nets routed again into $routed"
