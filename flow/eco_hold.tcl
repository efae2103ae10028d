# Hold ECO on the routed database

# Not called by the Makefile: on hpf_filter-r14 its detailed route stopped
# with DRT-1231 in the third iteration (runs/hpf_filter-r11.rst).

source $::env(SCRIPTS_DIR)/util.tcl
set routed $::env(RESULTS_DIR)/5_2_route.odb
set kept $::env(RESULTS_DIR)/5_2_route_pre_hold.odb
set stamp $::env(RESULTS_DIR)/5_2_eco_hold.done
if {[file exists $stamp] && [file mtime $stamp] >= [file mtime $routed]} {
  utl::info FLW 950 "eco hold: already applied to $routed"
  exit
}
file copy -force $routed $kept
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $kept
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# keep the level's cell list
# The level bars every *xp* cell, the HB delay cells among them, so hold
# buffers come from the BUF cells, and BUFx2 in RVT is the slowest of them.
set_dont_use $::env(DONT_USE_CELLS)
set hold_buffer BUFx2_ASAP7_75t_R

# read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HPF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extract each database in a session of its own and read only its SPEF here,
# because extraction reorders the wires of the database it reads and a
# database written after it lost M2 shapes.
proc annotate {odb tag} {
  set spef $::env(RESULTS_DIR)/eco_hold_$tag.spef
  set commands [join [list \
    [list read_db $odb] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $spef]] "\n"]
  utl::info FLW 951 "eco hold: extracting $odb"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) << $commands >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc summary {tag} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set setup_tns [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set hold_tns [sta::total_negative_slack -min -corner $corner]
    utl::info FLW 952 [format "eco hold %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps (%s)" \
      $tag $setup $setup_tns $hold $hold_tns $corner]
  }
}

annotate $kept before
summary before

# note each cell and its master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold against the extracted parasitics. Setup keeps 5 ps, because
# the new nets are timed without their routes, and a repair with no setup
# margin left setup at -0.2 ps even so.
set margin $::env(HOLD_SLACK_MARGIN)
set setup_margin 5.0
log_cmd global_route -start_incremental
log_cmd repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose

# Buffer each endpoint that repair_timing left, one BUFx2 at a time in front
# of its pin, as long as setup keeps the buffer's delay and the margin. The
# endpoints are read from pin slacks, because path ends found after the
# repair crashed OpenSTA (an assertion in Properties::getProperty).
set buffer_delay 25.0
set endpoints [all_registers -data_pins]
for {set pass 1} {$pass <= 12} {incr pass} {
  set failing 0
  set count 0
  foreach pin $endpoints {
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $margin} {
      continue
    }
    incr failing
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $buffer_delay + $setup_margin} {
      if {$pass == 1} {
        utl::info FLW 953 [format "eco hold: %s keeps hold %.1f ps, setup %s ps" [get_full_name $pin] $hold $setup]
      }
      continue
    }
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
      -buffer_name hold_eco -net_name hold_eco_net
    incr count
  }
  utl::info FLW 953 "eco hold pass $pass: $failing endpoints under the margin, $count buffers inserted"
  if {$count == 0} {
    break
  }
}

# collect the new and resized cells
set changed [dict create]
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set changed $inst 1
    incr buffers
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $inst 1
  }
}
utl::info FLW 954 "eco hold: $buffers buffers added, [expr {[dict size $changed] - $buffers}] cells resized"

# leave the database as it is when nothing changed
if {[dict size $changed] == 0} {
  close [open $stamp w]
  utl::info FLW 959 "eco hold: nothing to mend, $routed left as it is"
  exit
}

# legalize the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# destroy the wires of every net on a changed cell
set nets [dict create]
foreach inst [dict keys $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 955 "eco hold: wires of $destroyed of [dict size $nets] touched nets destroyed"

# Note that the incremental global route also destroys the wires of the nets
# that it reroutes, and detailed routing then routes all of those.
log_cmd global_route -end_incremental
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
utl::info FLW 955 "eco hold: $wired of [llength [$block getNets]] nets keep their wires"

# Wait for memory when HPF_ROUTE_FREE_GB is set, because other routing runs
# can share the machine.
if {[info exists ::env(HPF_ROUTE_FREE_GB)]} {
  while 1 {
    set file [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+)} [read $file] -> available
    close $file
    if {$available >= $::env(HPF_ROUTE_FREE_GB) * 1048576} {
      break
    }
    utl::info FLW 956 "eco hold: [expr {$available / 1048576}] GB available, waiting for $::env(HPF_ROUTE_FREE_GB)"
    after 60000
  }
}

# route the touched nets
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_hold_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_hold.log {*}$route_args -verbose 1
if {![design_is_routed]} {
  utl::error FLW 957 "eco hold: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_hold_antennas.log

write_db $routed
close [open $stamp w]

annotate $routed after
summary after
utl::info FLW 958 "eco hold: $buffers hold buffers in $routed"
