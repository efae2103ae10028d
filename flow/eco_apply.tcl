# Timing ECO: apply the swaps

# Read the routed database as detailed routing left it, swap the masters
# that flow/eco.tcl chose, and write it back for fill. Nothing else in the
# database changes.
source $::env(SCRIPTS_DIR)/util.tcl
# HPF_ECO_STEM names the stage's files: eco for the swaps after detailed
# routing, eco_final for those after the last routed ECO round.
set eco_stem [expr {[info exists ::env(HPF_ECO_STEM)] ? $::env(HPF_ECO_STEM) : "eco"}]
set routed $::env(RESULTS_DIR)/5_2_route.odb
set kept $::env(RESULTS_DIR)/5_2_route_pre_${eco_stem}.odb
set stamp $::env(RESULTS_DIR)/5_2_${eco_stem}.done
if {[file exists $stamp] && [file mtime $stamp] >= [file mtime $routed]} {
  utl::info FLW 942 "eco: already applied to $routed"
  exit
}
read_db $kept
set block [ord::get_db_block]
set db [ord::get_db]

# swap each named cell to its chosen master
proc swap {name master} {
  set inst [$::block findInst $name]
  set target [$::db findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    utl::error FLW 946 "eco: cannot swap $name to $master"
  }
  $inst swapMaster $target
  incr ::applied
}
set applied 0
source $::env(RESULTS_DIR)/${eco_stem}_swaps.tcl

write_db $routed
close [open $stamp w]
utl::info FLW 947 "eco: $applied swaps applied to $routed"
