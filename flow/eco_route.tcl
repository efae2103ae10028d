# Sizing and buffering ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
set routed $::env(RESULTS_DIR)/5_2_route.odb
set kept $::env(RESULTS_DIR)/5_2_route_pre_eco_route.odb
set stamp $::env(RESULTS_DIR)/5_2_eco_route.done

# Start again from the kept input when the routed database is this stage's
# own output, so that a changed script never repairs its own result.
if {[file exists $stamp] && [file mtime $stamp] >= [file mtime $routed] && [file exists $kept]} {
  utl::info FLW 980 "eco route: $routed is this stage's output, starting again from $kept"
} else {
  file copy -force $routed $kept
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $kept
set block [ord::get_db_block]

# Rename nets apart from instances here and in the extraction, because the
# SPEF reader takes a net that shares an instance's name for that instance
# (STA-1652) and leaves the scan enable tree without parasitics.
source $::env(FLOW_DIR)/net_names.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

# margins, in ps and percent of the limits
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set setup_margin [setting HPF_ECO_SETUP_MARGIN 10]
set hold_margin [setting HPF_ECO_HOLD_MARGIN 3]
set slew_margin [setting HPF_ECO_SLEW_MARGIN 15]
set cap_margin [setting HPF_ECO_CAP_MARGIN 15]

# Extract each database in a session of its own and read only its SPEF here,
# because extraction reorders the wires of the database it reads and a
# database written after it lost M2 shapes.
proc annotate {odb tag} {
  set spef $::env(RESULTS_DIR)/eco_route_$tag.spef
  set commands [join [list \
    [list read_db $odb] \
    [list source $::env(FLOW_DIR)/net_names.tcl] \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $spef]] "\n"]
  utl::info FLW 981 "eco route: extracting $odb"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) << $commands >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc summary {tag} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 982 [format "eco route %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps (%s)" \
      $tag [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] $corner]
  }
  utl::info FLW 983 [format "eco route %s: %d slew and %d capacitance violations, worst slew slack %.1f ps" \
    $tag [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_slew_check_slack]]
}

# Read the parasitics ahead of the constraints. The port delays refer to the
# register nearest the mean clock arrival, chosen when the SDC is read, and
# without wires that choice moved port paths by up to 25 ps against sign-off
# on hpf_filter-r16. The SPEF is read again after the SDC's loads.
annotate $kept before
set ::clock_tree_built 1
read_sdc $::env(HPF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_route_before.spef
}
summary before

# note each cell's master and place, and each net's pins
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Collect the new, moved and resized cells. A cell swapped to another
# threshold voltage keeps its outline and pins, so its wires stand.
proc changed_cells {} {
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name]} {
      dict set changed $inst new
      continue
    }
    lassign [dict get $::masters $name] master location orient
    set now [$inst getMaster]
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict set changed $inst moved
    } elseif {[$now getName] ne $master && [$now getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
      dict set changed $inst resized
    }
  }
  return $changed
}

# Legalize the changed cells alone, with every other cell locked. This also
# readies the placer that insert_buffer calls on its new cell.
proc legalize {} {
  set changed [changed_cells]
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Time new nets on their global routes and every other net on its SPEF.
# estimate_parasitics replaces the annotation of every net, so the SPEF is
# read once more after it.
log_cmd global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_route_before.spef
}
summary annotated

# Repair slew, capacitance and fanout with scan_en free, as at global route,
# since the case analysis on it hides the scan enable tree from the repair.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
}
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
if {[llength $scan_enable]} {
  set_case_analysis [expr {$::env(HPF_MODE) eq "shift" ? 1 : 0}] $scan_enable
}
summary "after repair_design"

log_cmd repair_timing -setup -setup_margin $setup_margin -verbose
summary "after setup repair"

# Split the long wire in front of each output that setup repair left under
# its margin, then repair again. Sizing and rebuffering keep a single load's
# wire whole, and the lane's field-vector registers stand up to 95 um from
# the port buffers at their pins (hpf_lane-r9).
set repeater [setting HPF_ECO_REPEATER BUFx6f_ASAP7_75t_SL]
set reach [expr {[setting HPF_ECO_REPEATER_REACH 40] * [$block getDbUnitsPerMicron]}]
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc wire_span {net load} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list 0 0 0]
  }
  lassign [$driver getAvgXY] ok x0 y0
  lassign $load x1 y1
  return [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set split 0
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {![string is double -strict $slack] || $slack >= $setup_margin} {
    continue
  }
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  lassign [wire_span $net [list [$box xCenter] [$box yCenter]]] span x y
  # take the port buffer's input wire when it is the longer one
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [set before [input_net [$driver getInst]]] ne "NULL"} {
    lassign [$driver getAvgXY] ok bx by
    lassign [wire_span $before [list $bx $by]] before_span before_x before_y
    if {$before_span > $span} {
      lassign [list $before $before_span $before_x $before_y] net span x y
    }
  }
  if {$span < $reach} {
    continue
  }
  if {$split == 0} {
    legalize
  }
  incr split
  set name eco_split_$split
  insert_buffer -net [$net getName] -buffer_cell $repeater -buffer_name $name -net_name ${name}_net
  # Find the buffer among the cells that this stage added, because
  # insert_buffer may number the name that it is given and an earlier
  # round can have left a cell of the same name.
  set buffer {}
  foreach cell [get_cells -quiet ${name}*] {
    if {![dict exists $masters [get_full_name $cell]]} {
      lappend buffer $cell
    }
  }
  if {[llength $buffer] != 1} {
    utl::error FLW 993 "eco route: no single new cell named ${name}* after insert_buffer"
  }
  [sta::sta_to_db_inst [lindex $buffer 0]] setLocation [expr {round($x)}] [expr {round($y)}]
  utl::info FLW 992 [format "eco route: %s split at (%.1f, %.1f) um, %.1f um of wire in front of %s (setup %.1f ps)" \
    [$net getName] [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$y / [$block getDbUnitsPerMicron]}] \
    [expr {$span / [$block getDbUnitsPerMicron]}] [get_name $port] $slack]
}
if {$split > 0} {
  log_cmd repair_timing -setup -setup_margin $setup_margin -verbose
  summary "after $split wires split"
}
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
summary "after hold repair"

set changed [changed_cells]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
utl::info FLW 984 "eco route: [dict size $changed] cells new or resized, $swapped masters changed in all"

legalize
check_placement -verbose
global_connect

# Destroy the wires of every net whose pins changed or whose cells moved or
# grew, since detailed routing keeps any wire that a net still has.
set changed [changed_cells]
set nets [dict create]
foreach inst [dict keys $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}
set destroyed 0
dict for {name net} $nets {
  incr destroyed [destroy_wire $net]
}
utl::info FLW 985 "eco route: [dict size $changed] cells placed, wires of $destroyed of [dict size $nets] touched nets destroyed"

# Leave any overflow of the incremental route to detailed routing, which
# must end clean.
log_cmd global_route -end_incremental -allow_congestion
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
utl::info FLW 985 "eco route: $wired of [llength [$block getNets]] nets keep their wires"

# HPF_ECO_ROUTE_ALL = 1 routes every signal net again along its guides. On
# hpf_lane-r10b the incremental route of the touched nets stopped at 1,135
# violations after 64 iterations, in the band where the wires of a scan
# enable net were destroyed for DRT-1231.
if {[info exists ::env(HPF_ECO_ROUTE_ALL)] && $::env(HPF_ECO_ROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr destroyed [destroy_wire $net]
    }
  }
  utl::info FLW 995 "eco route: wires of $destroyed more signal nets destroyed, every net routed again along its guides"
}

# Take the route lock when HPF_ROUTE_LOCK names one, so that the detailed
# routes of several runs on one machine, each near 20 GB, go one at a time.
# A lock whose process has ended is taken over.
if {[info exists ::env(HPF_ROUTE_LOCK)] && $::env(HPF_ROUTE_LOCK) ne ""} {
  set lock $::env(HPF_ROUTE_LOCK)
  while {[catch {open $lock {WRONLY CREAT EXCL}} handle]} {
    set holder ""
    catch {
      set file [open $lock]
      set holder [string trim [read $file]]
      close $file
    }
    if {$holder ne "" && ![file exists /proc/$holder]} {
      file delete -force $lock
      continue
    }
    utl::info FLW 986 "eco route: waiting for the route lock $lock (held by $holder)"
    after 60000
  }
  puts $handle [pid]
  close $handle
}

# Route the touched nets. A pin that detailed routing finds without access
# (DRT-1231) sits among wires that the ECO did not touch, so the wires of
# its net are destroyed as well and routing runs again.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt
set log $::env(LOG_DIR)/5_2_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco_route.log \
      {*}$route_args -verbose 1
  } message]
  if {!$failed} {
    break
  }
  set pins {}
  if {[file exists $log]} {
    set file [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
  }
  if {$attempt >= 3 || [string first DRT-1231 $message] < 0 || [llength $pins] == 0} {
    if {[info exists lock]} {
      file delete -force $lock
    }
    utl::error FLW 987 "eco route: detailed routing stopped: $message"
  }
  set count 0
  # The log gives the name as the database keeps it, with the bus brackets
  # of a flattened name escaped (hpf_lane-r10b).
  foreach {match pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      utl::warn FLW 994 "eco route: no instance for the pin $pin"
      continue
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net ne "NULL" && [destroy_wire $net]} {
      incr count
    }
  }
  utl::info FLW 988 "eco route: DRT-1231 on attempt $attempt, wires of $count more nets destroyed"
}

# Add diodes where the new routes break an antenna rule, and route again.
if {[repair_antennas]} {
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco_route.log \
    {*}$route_args -verbose 1
}
if {[info exists lock]} {
  file delete -force $lock
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log

# Detailed routing must end clean: no unrouted net and an empty report.
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
}
if {![design_is_routed]} {
  utl::error FLW 989 "eco route: nets are left unrouted"
}
if {$violations > 0} {
  utl::error FLW 989 "eco route: detailed routing left $violations violations ($drc_report)"
}
utl::info FLW 990 "eco route: detailed routing ended with no violation"

write_db $routed
close [open $stamp w]

annotate $routed after
summary after
utl::info FLW 991 "eco route: $routed written, [dict size $changed] cells changed and [expr {[llength [$block getNets]] - $wired}] nets routed again"
