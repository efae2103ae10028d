# Procedures shared by the ECO stages on the routed database
#
# flow/eco_route.tcl sources this file before it reads the database. The
# procedures keep their state in global variables: ::block, ::masters (each
# cell's master, place and orientation when the stage began) and
# ::pins_before (each signal net's pins then).

# a setting from the environment, or its default
# A second round of the routed ECO (HPF_ECO_ROUND = 2) reads HPF_ECO_R2_NAME
# ahead of HPF_ECO_NAME, and keeps its databases, parasitics and logs apart
# from the first round's under the suffix _r2.
proc setting {name default} {
  set round [eco_round]
  if {$round > 1 && [regsub {^HPF_ECO_} $name "HPF_ECO_R${round}_" round_name]} {
    if {[info exists ::env($round_name)] && $::env($round_name) ne ""} {
      return $::env($round_name)
    }
  }
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc eco_round {} {
  if {[info exists ::env(HPF_ECO_ROUND)] && $::env(HPF_ECO_ROUND) ne ""} {
    return $::env(HPF_ECO_ROUND)
  }
  return 1
}

proc eco_suffix {} {
  set round [eco_round]
  return [expr {$round > 1 ? "_r$round" : ""}]
}

# Extract a database in a session of its own and read only its SPEF here,
# because extraction reorders the wires of the database it reads and a
# database written after it lost M2 shapes.
proc annotate {odb tag} {
  set spef $::env(RESULTS_DIR)/eco_route_$tag[eco_suffix].spef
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

# Read the extracted parasitics ahead of the constraints and again after
# them. The port delays refer to the register nearest the mean clock arrival,
# chosen when the SDC is read, and without wires that choice moved port paths
# by up to 25 ps against sign-off on hpf_filter-r16. The SPEF is read again
# after the SDC's loads.
proc read_constraints {odb tag} {
  annotate $odb $tag
  set ::clock_tree_built 1
  read_sdc $::env(HPF_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_route_$tag[eco_suffix].spef
  }
}

# Swap every cell on PATHS to its SLVT flavour, which keeps its outline, pins
# and wires. Returns the swaps, each {instance master}.
# Every path is read before the first swap, since a swap leaves the paths
# found before it invalid (reading one afterwards crashed a session).
proc swap_to_slvt {paths} {
  set db [ord::get_db]
  set chosen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[dict exists $chosen $inst] || ![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
        continue
      }
      set target [$db findMaster $faster]
      if {$target eq "NULL"} {
        continue
      }
      dict set chosen $inst [list $target $faster]
    }
  }
  set swaps {}
  dict for {inst choice} $chosen {
    lassign $choice target faster
    $inst swapMaster $target
    lappend swaps [list [$inst getName] $faster]
  }
  return $swaps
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

# setup or hold slack at a pin over the corners, in ps
proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value]} {
    return 1e9
  }
  return $value
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# note each cell's master and place, and each net's pins
proc record_design {} {
  set ::masters [dict create]
  foreach inst [$::block getInsts] {
    dict set ::masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::pins_before [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::pins_before [$net getName] [net_pins $net]
    }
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
# readies the placer that insert_buffer calls on its new cell. New cells keep
# a site free on either side: on hpf_top-r28 detailed routing stopped twice
# on scan enable pins without an access point (DRT-1231) once 1,536 new cells
# had been legalized against the registers.
proc legalize {} {
  set changed [changed_cells]
  set locked {}
  set new {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[dict exists $changed $inst] && [dict get $changed $inst] eq "new"} {
      lappend new [$inst getName]
    }
  }
  set padding [setting HPF_ECO_PADDING 1]
  if {$padding > 0 && [llength $new]} {
    set_placement_padding -instances [get_cells $new] -left $padding -right $padding
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed since record_design, or whose cells are new, moved
# or resized, by name
proc touched_nets {} {
  set nets [dict create]
  foreach inst [dict keys [changed_cells]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  return $nets
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# Take the route lock when HPF_ROUTE_LOCK names one, so that the detailed
# routes of several runs on one machine, each near 20 GB, go one at a time.
# A lock whose process has ended is taken over.
proc take_route_lock {} {
  if {![info exists ::env(HPF_ROUTE_LOCK)] || $::env(HPF_ROUTE_LOCK) eq ""} {
    return
  }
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
  set ::route_lock $lock
}

proc release_route_lock {} {
  if {[info exists ::route_lock]} {
    file delete -force $::route_lock
    unset ::route_lock
  }
}

# The violations of a detailed routing report: their count, the nets that
# they name, their boxes in microns, and for each violation its layer, box
# and the instances that it names.
proc drc_report_nets {drc_report} {
  if {![file exists $drc_report]} {
    return [list 0 {} {} {}]
  }
  set file [open $drc_report]
  set text [read $file]
  close $file
  set count [regexp -all {violation type:} $text]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  set boxes {}
  set records {}
  foreach {match x0 y0 x1 y1 layer} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach part [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
    set insts {}
    foreach {match name} [regexp -all -inline {inst:(\S+)} $part] {
      lappend insts $name
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $part \
        match x0 y0 x1 y1 layer]} {
      utl::error FLW 979 "eco route: a violation without a box and layer in $drc_report"
    }
    lappend records [list $layer [list $x0 $y0 $x1 $y1] $insts]
  }
  if {[llength $boxes] != $count || [llength $records] != $count} {
    utl::error FLW 979 "eco route: $count violations but [llength $boxes] boxes in $drc_report"
  }
  return [list $count [lsort -unique $nets] $boxes $records]
}

# Strips of routing obstruction just outside the edges of every macro, on
# the layers HPF_ECO_MACRO_KEEPOUT_LAYERS (M2), HPF_ECO_MACRO_KEEPOUT
# microns wide (0, none, unless the level sets it). Detailed routing of
# hpf_filter-r18's first ECO round left one M2 spacing between a via's pad
# on the last M3 track beside way macro 1 (13 nm from its west edge) and the
# macro's obstruction, unchanged from iteration 30 to 64, and routed again it
# came back 3 um further south on another net. Detailed routing reads
# obstructions once a session, at its first call: on the flow's asap7 gcd
# example (a probe run by hand), a route of the second call crossed an M3
# obstruction made after the first call without a violation. So the strips
# are made before the first call.
# Returns the obstructions made.
proc macro_keepouts {} {
  set width [setting HPF_ECO_MACRO_KEEPOUT 0]
  if {$width <= 0} {
    return {}
  }
  set dbu [$::block getDbUnitsPerMicron]
  set w [expr {round($width * $dbu)}]
  set made {}
  foreach layer_name [setting HPF_ECO_MACRO_KEEPOUT_LAYERS M2] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 928 "eco route: no layer $layer_name for the macro keep-outs"
    }
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set b [$inst getBBox]
      set lx [$b xMin]
      set ly [$b yMin]
      set ux [$b xMax]
      set uy [$b yMax]
      foreach box [list \
          [list [expr {$lx - $w}] $ly $lx $uy] [list $ux $ly [expr {$ux + $w}] $uy] \
          [list $lx [expr {$ly - $w}] $ux $ly] [list $lx $uy $ux [expr {$uy + $w}]]] {
        lappend made [odb::dbObstruction_create $::block $layer {*}$box]
      }
    }
  }
  utl::info FLW 927 [format "eco route: %d keep-out strips %.3f um wide beside the macros on %s" \
    [llength $made] $width [setting HPF_ECO_MACRO_KEEPOUT_LAYERS M2]]
  return $made
}

# Signal nets of the standard cells that lie within halo microns of a box
proc nets_near {boxes halo} {
  if {$halo <= 0 || [llength $boxes] == 0} {
    return {}
  }
  set dbu [$::block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] < ($x0 - $halo) * $dbu || [$bbox xMin] > ($x1 + $halo) * $dbu ||
          [$bbox yMax] < ($y0 - $halo) * $dbu || [$bbox yMin] > ($y1 + $halo) * $dbu} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets [$net getName]
        }
      }
      break
    }
  }
  return $nets
}

# Route the nets without wires. A pin that detailed routing finds without
# access (DRT-1231) sits among wires that the ECO did not touch, so the wires
# of its net are destroyed as well and routing runs again.
proc route_detailed {stem} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
  set maze $::env(RESULTS_DIR)/maze_${stem}.log
  set log $::env(LOG_DIR)/${stem}.log
  set attempts [setting HPF_ECO_ROUTE_ATTEMPTS 4]
  set keepouts [macro_keepouts]
  take_route_lock
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $drc_report -output_maze $maze {*}$route_args -verbose 1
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
    if {$attempt >= $attempts || [string first DRT-1231 $message] < 0 || [llength $pins] == 0} {
      release_route_lock
      utl::error FLW 987 "eco route: detailed routing stopped: $message"
    }
    set count 0
    # The log gives the name as the database keeps it, with the bus brackets
    # of a flattened name escaped (hpf_lane-r10b).
    foreach {match pin} $pins {
      set inst [$::block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {"\\" ""} [file dirname $pin]]]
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
    detailed_route -output_drc $drc_report -output_maze $maze {*}$route_args -verbose 1
  }

  # A few violations that the search left unchanged through its last
  # iterations are routed again from scratch: the wires of the nets that the
  # report names are destroyed, the second time with those of the standard
  # cells within 2 um of each violation too, and detailed routing runs
  # again. More than HPF_ECO_ROUTE_MEND_LIMIT violations are not mended here
  # and stop the stage below.
  set mends [setting HPF_ECO_ROUTE_MENDS 2]
  set mend_limit [setting HPF_ECO_ROUTE_MEND_LIMIT 20]
  for {set mend 1} {$mend <= $mends} {incr mend} {
    set found [drc_report_nets $drc_report]
    set count [lindex $found 0]
    if {$count == 0 || $count > $mend_limit} {
      break
    }
    set halo [expr {($mend - 1) * 2.0}]
    set names [lsort -unique [concat [lindex $found 1] [nets_near [lindex $found 2] $halo]]]
    set destroyed 0
    foreach name $names {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {"\\" ""} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [destroy_wire $net]} {
        incr destroyed
      }
    }
    if {$destroyed == 0} {
      utl::warn FLW 999 "eco route: $count violations left, but none of their nets has a wire to destroy"
      break
    }
    utl::info FLW 998 [format "eco route: %d violations left, wires of %d nets within %.1f um destroyed, routing again (mend %d of %d)" \
      $count $destroyed $halo $mend $mends]
    detailed_route -output_drc $drc_report -output_maze $maze {*}$route_args -verbose 1
  }
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  release_route_lock
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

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
}
