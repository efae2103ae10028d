# Sizing and buffering ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set routed $::env(RESULTS_DIR)/5_2_route.odb
set kept $::env(RESULTS_DIR)/5_2_route_pre_eco_route[eco_suffix].odb
set stamp $::env(RESULTS_DIR)/5_2_eco_route[eco_suffix].done
utl::info FLW 974 "eco route: round [eco_round]"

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
set setup_margin [setting HPF_ECO_SETUP_MARGIN 10]
set hold_margin [setting HPF_ECO_HOLD_MARGIN 3]
set slew_margin [setting HPF_ECO_SLEW_MARGIN 15]
set cap_margin [setting HPF_ECO_CAP_MARGIN 15]

# Read the parasitics ahead of the constraints and again after them.
read_constraints $kept before
summary before

record_design

# Time new nets on their global routes (HPF_ECO_ESTIMATE = placement: on
# Steiner trees) and every other net on its SPEF.
# estimate_parasitics replaces the annotation of every net, so the SPEF is
# read once more after it.
log_cmd global_route -start_incremental
estimate_parasitics -[setting HPF_ECO_ESTIMATE global_routing]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_route_before[eco_suffix].spef
}
summary annotated

# Clock changes come first, where the level's config.mk asks for them:
#   HPF_ECO_CLOCK = 1  balance the clock groups again on the extracted
#                      arrivals (flow/clock_balance.tcl, hpf_balance_routed)
#   HPF_ECO_SKEW = 1   give the capturing registers of the endpoints under the
#                      setup margin a later clock (flow/useful_skew.tcl)
# The new cells go in and out through the resizer (insert_buffer and
# remove_buffers), so that the repair that follows times the changed clock
# nets on their incremental global routes. After the same changes made by odb
# edits, the repair stops with EST-0104 (inconsistent parasitics state).
set balance [setting HPF_ECO_CLOCK 0]
set skew [setting HPF_ECO_SKEW 0]
if {$balance || $skew} {
  # readies the placer that insert_buffer calls on each new cell
  legalize
}
if {$balance} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  hpf_balance_routed [setting HPF_ECO_CLOCK_TARGET -20] [setting HPF_ECO_CLOCK_TRIM 1]
}
if {$skew} {
  source $::env(FLOW_DIR)/useful_skew.tcl
  hpf_useful_skew $setup_margin $hold_margin [setting HPF_ECO_SKEW_BUFFER BUFx2_ASAP7_75t_SL]
}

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
if {$balance} {
  hpf_balance::report_routed "after the repair's estimate" [list [[$block findBTerm core_clk] getNet]]
}

# the input net of a cell, and the Manhattan span from a net's driver to a
# point with the midpoint between them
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

# HPF_ECO_PIN_SLEW_SPLIT = 1 splits the wire in front of each partition input
# that stays over the slew limit on its routed parasitics, because
# repair_design judges a net that it has not changed on its Steiner tree and
# misses a routed detour. A repeater (HPF_ECO_REPEATER) goes in front of the
# pin alone, halfway between the net's driver and the pin, so that each of
# the two wires carries about a quarter of the RC. The limit is the
# partitions' views' (HPF_ECO_PIN_SLEW_LIMIT, ps), less the slew margin. No
# level sets it.
proc new_cell {name} {
  # insert_buffer may number the name that it is given, and an earlier round
  # can have left a cell of the same name
  set found {}
  foreach cell [get_cells -quiet ${name}*] {
    if {![dict exists $::masters [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 993 "eco route: no single new cell named ${name}* after insert_buffer"
  }
  return [sta::sta_to_db_inst [lindex $found 0]]
}
if {[setting HPF_ECO_PIN_SLEW_SPLIT 0]} {
  set threshold [expr {[setting HPF_ECO_PIN_SLEW_LIMIT 320] * (1.0 - $slew_margin / 100.0)}]
  set repeater [setting HPF_ECO_REPEATER BUFx6f_ASAP7_75t_SL]
  # take the pins first, since each insertion changes the netlist
  set over {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {[string is double -strict $slew] && $slew > $threshold} {
        lappend over [list $name $slew]
      }
    }
  }
  if {[llength $over]} {
    legalize
  }
  set pin_split 0
  set unsplit {}
  foreach entry $over {
    lassign $entry name slew
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok px py
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::warn FLW 966 "eco route: $name at [format %.1f $slew] ps has no driving cell, left unsplit"
      lappend unsplit $name
      continue
    }
    lassign [wire_span $net [list $px $py]] span x y
    set buffer_name eco_pin_split[eco_suffix]_[expr {$pin_split + 1}]
    insert_buffer -load_pins $pin -buffer_cell $repeater -buffer_name $buffer_name \
      -net_name ${buffer_name}_net
    # the repeater is the new driver of the pin's net
    set new_driver [[$iterm getNet] getFirstOutput]
    if {$new_driver eq "NULL" || [$new_driver getInst] eq [$driver getInst]} {
      utl::warn FLW 966 "eco route: insert_buffer put no repeater in front of $name, left unsplit"
      lappend unsplit $name
      continue
    }
    incr pin_split
    [$new_driver getInst] setLocation [expr {round($x)}] [expr {round($y)}]
    utl::info FLW 968 [format "eco route: %s at %.1f ps split by %s at (%.1f, %.1f) um, %.1f um from its driver" \
      $name $slew [[$new_driver getInst] getName] [expr {$x / [$block getDbUnitsPerMicron]}] \
      [expr {$y / [$block getDbUnitsPerMicron]}] [expr {$span / [$block getDbUnitsPerMicron]}]]
  }
  utl::info FLW 967 "eco route: $pin_split partition inputs over [format %.0f $threshold] ps split, [llength $unsplit] left"
  summary "after the partition inputs were split"
}

# The registers with a later clock start paths that it can leave under the
# margin: swap their cells to SLVT first, which keeps their wires.
if {$skew} {
  set moved [hpf_skew::moved_registers]
  if {[llength $moved]} {
    set swapped [hpf_skew::swap_from $moved $setup_margin]
    utl::info FLW 959 "useful skew: $swapped cells swapped to SLVT on the paths from [llength $moved] registers with a later clock"
    summary "after the swaps"
  }
}

# HPF_ECO_SETUP_ARGS adds options to the setup repair.
set setup_args [setting HPF_ECO_SETUP_ARGS {}]
log_cmd repair_timing -setup -setup_margin $setup_margin {*}$setup_args -verbose
summary "after setup repair"

# Split the long wire in front of each output that setup repair left under
# its margin, then repair again, since sizing and rebuffering keep a single
# load's wire whole.
set repeater [setting HPF_ECO_REPEATER BUFx6f_ASAP7_75t_SL]
set reach [expr {[setting HPF_ECO_REPEATER_REACH 40] * [$block getDbUnitsPerMicron]}]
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
  set name eco_split[eco_suffix]_${split}_buffer
  insert_buffer -net [$net getName] -buffer_cell $repeater -buffer_name $name -net_name ${name}_net
  [new_cell $name] setLocation [expr {round($x)}] [expr {round($y)}]
  utl::info FLW 992 [format "eco route: %s split at (%.1f, %.1f) um, %.1f um of wire in front of %s (setup %.1f ps)" \
    [$net getName] [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$y / [$block getDbUnitsPerMicron]}] \
    [expr {$span / [$block getDbUnitsPerMicron]}] [get_name $port] $slack]
}
if {$split > 0} {
  log_cmd repair_timing -setup -setup_margin $setup_margin {*}$setup_args -verbose
  summary "after $split wires split"
}
# HPF_ECO_PORT_HOLD_MARGIN (ps) adds to the hold margin at the registers that
# the inputs matching HPF_ECO_PORT_HOLD_INPUTS reach. An input's launch clock
# is the reference pin's arrival, with no clock path in common with the
# capture, so the whole insertion's derate counts and a route change to the
# capturing leaf moves the slack in full.
# The margin goes in as a hold uncertainty on those registers' clock pins;
# since a pin's uncertainty replaces the clock's for setup as well, the
# clock's setup uncertainty is set on them again, as write_sdc gives it.
# the clock pins of the registers that INPUTS reach through logic alone
proc reached_registers {inputs} {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach port $inputs {
    lappend nets [[$::block findBTerm [get_name $port]] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_cells -quiet [$inst getName]]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
      if {[llength $clock_pin] == 1} {
        dict set found [get_full_name $clock_pin] $clock_pin
        continue
      }
      if {[llength $clock_pin] == 0} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}
set port_margin [setting HPF_ECO_PORT_HOLD_MARGIN 0]
set port_pins {}
if {$port_margin > 0} {
  set inputs [get_ports -quiet [setting HPF_ECO_PORT_HOLD_INPUTS {}]]
  if {![llength $inputs]} {
    utl::error FLW 975 "eco route: HPF_ECO_PORT_HOLD_INPUTS matches no input"
  }
  set written $::env(RESULTS_DIR)/eco_route_constraints[eco_suffix].sdc
  write_sdc -no_timestamp $written
  set file [open $written]
  set text [read $file]
  close $file
  set clocks {}
  foreach side {setup hold} {
    foreach {- value clock} [regexp -all -inline -line "^set_clock_uncertainty -$side (\\S+) (\\S+)\$" $text] {
      dict set clocks $clock $side $value
    }
  }
  # Read every register's clock before the first uncertainty goes in, since
  # each change makes the next clock query search the design again.
  set groups [dict create]
  foreach clock_pin [reached_registers $inputs] {
    dict lappend groups [get_name [lindex [get_property $clock_pin clocks] 0]] $clock_pin
  }
  dict for {clock pins} $groups {
    if {![dict exists $clocks $clock setup] || ![dict exists $clocks $clock hold]} {
      utl::error FLW 976 "eco route: no setup and hold uncertainty of $clock in $written"
    }
    set_clock_uncertainty -setup [dict get $clocks $clock setup] $pins
    set_clock_uncertainty -hold [expr {[dict get $clocks $clock hold] + $port_margin}] $pins
    lappend port_pins {*}$pins
  }
  if {![llength $port_pins]} {
    utl::error FLW 977 "eco route: the inputs [setting HPF_ECO_PORT_HOLD_INPUTS {}] reach no register"
  }
  utl::info FLW 978 "eco route: hold margin [expr {$hold_margin + $port_margin}] ps at [llength $port_pins] registers reached from [llength $inputs] inputs"
}
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Mend the hold misses that the repair leaves (RSZ-0064) with delay cells in
# front of the failing pins, where their setup slack leaves room. Each cell's
# delay is taken as its measured effect on the last pin that it
# went in front of, and a first guess before that.
set hold_cells [setting HPF_ECO_HOLD_CELLS {}]
if {[llength $hold_cells]} {
  set guess [dict create]
  foreach {cell hold_delay setup_delay} $hold_cells {
    dict set guess $cell [list $hold_delay $setup_delay]
  }
  # take the pins first, since a netlist change ends the paths found
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.05}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input"} {
      lappend names [get_full_name $pin]
    }
  }
  set mended 0
  set added 0
  set left {}
  foreach name $names {
    set pin [get_pins $name]
    for {set step 1} {$step <= 6} {incr step} {
      set hold [pin_slack $pin min]
      set setup [pin_slack $pin max]
      if {$hold >= $hold_margin} {
        break
      }
      # the smallest cell that closes the miss, or else the largest that fits
      set choice {}
      dict for {cell delays} $guess {
        lassign $delays hold_delay setup_delay
        if {$setup - $setup_delay < $setup_margin} {
          continue
        }
        set choice $cell
        if {$hold + $hold_delay >= $hold_margin} {
          break
        }
      }
      if {$choice eq {}} {
        break
      }
      incr added
      insert_buffer -load_pins $pin -buffer_cell $choice -buffer_name eco_hold[eco_suffix]_$added \
        -net_name eco_hold[eco_suffix]_${added}_net
      set hold_delay [expr {[pin_slack $pin min] - $hold}]
      set setup_delay [expr {$setup - [pin_slack $pin max]}]
      if {$hold_delay > 0 && $setup_delay > 0} {
        dict set guess $choice [list $hold_delay $setup_delay]
      }
    }
    if {[pin_slack $pin min] >= $hold_margin} {
      incr mended
    } else {
      lappend left $name
    }
  }
  utl::info FLW 973 "eco route: $added delay cells in front of [llength $names] pins under the hold margin, $mended of them mended"
  foreach name [lrange $left 0 19] {
    utl::info FLW 972 [format "eco route: %s left at hold %.1f ps, setup %.1f ps" $name \
      [pin_slack [get_pins $name] min] [pin_slack [get_pins $name] max]]
  }
}
if {[llength $port_pins]} {
  unset_clock_uncertainty -setup -hold $port_pins
}
summary "after hold repair"

# Balance setup against hold at the pins that are still under the setup
# margin and whose worst path runs through delay cells, since the ingress
# inputs leave only a narrow window between their setup and hold limits.
# Each delay cell that drives that pin's path alone is tried in every master
# of HPF_ECO_WINDOW_CELLS, and the one that gives the largest of the smaller
# of setup less its target and hold less its target (HPF_ECO_WINDOW_TARGETS,
# in ps) is kept, one cell after another.
set window_cells [setting HPF_ECO_WINDOW_CELLS {}]
if {[llength $window_cells]} {
  lassign [setting HPF_ECO_WINDOW_TARGETS {10 5}] setup_target hold_target
  proc window_score {pin setup_target hold_target} {
    return [expr {min([pin_slack $pin max] - $setup_target, [pin_slack $pin min] - $hold_target)}]
  }
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_margin - 0.05}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input"} {
      lappend names [get_full_name $pin]
    }
  }
  set balanced 0
  foreach name $names {
    set pin [get_pins $name]
    set cells {}
    foreach point [get_property [find_timing_paths -path_delay max -to $pin] points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output" ||
          [catch {get_cells -of_objects $point_pin} cell] || $cell eq ""} {
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $point_pin] -filter "direction == input"]
      if {[lsearch -exact $window_cells [get_property $cell ref_name]] >= 0 && [llength $loads] == 1} {
        lappend cells [get_full_name $cell]
      }
    }
    if {![llength $cells]} {
      continue
    }
    set setup_before [pin_slack $pin max]
    set hold_before [pin_slack $pin min]
    foreach cell $cells {
      set best [get_property [get_cells $cell] ref_name]
      set best_score [window_score $pin $setup_target $hold_target]
      foreach master $window_cells {
        replace_cell [get_cells $cell] $master
        set score [window_score $pin $setup_target $hold_target]
        if {$score > $best_score + 0.05} {
          set best $master
          set best_score $score
        }
      }
      replace_cell [get_cells $cell] $best
    }
    incr balanced
    utl::info FLW 971 [format "eco route: %s balanced over %d delay cells, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $name [llength $cells] $setup_before [pin_slack $pin max] $hold_before [pin_slack $pin min]]
  }
  utl::info FLW 970 "eco route: $balanced of [llength $names] pins under the setup margin balanced"
  summary "after balancing"
}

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
set nets [touched_nets]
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

# HPF_ECO_ROUTE_ALL = 1 routes every signal net again along its guides,
# because the incremental route of the touched nets can stall where the wires
# of a net were destroyed for DRT-1231.
if {[setting HPF_ECO_ROUTE_ALL 0]} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr destroyed [destroy_wire $net]
    }
  }
  utl::info FLW 995 "eco route: wires of $destroyed more signal nets destroyed, every net routed again along its guides"
}

# HPF_ECO_DENSE_GRID builds the power grid again with HPF_DENSE_GRID set to
# its value, once every signal wire is gone, so that the new straps and
# stacks meet no wire and detailed routing goes round them. The top's signals
# stop at M7, so the denser M8 and M9 cost them nothing; the row-end M5 pairs
# beside the packet buffer take a few M5 tracks. pdngen stopped with ORD-2008
# (unknown master term type) in a session that had read the constraints, so
# the grid is built and the design routed in a session of its own, and this
# one reads the result's parasitics only.
set grid [setting HPF_ECO_DENSE_GRID {}]
if {$grid ne {}} {
  if {![setting HPF_ECO_ROUTE_ALL 0]} {
    utl::error FLW 994 "eco route: HPF_ECO_DENSE_GRID needs HPF_ECO_ROUTE_ALL = 1"
  }
  set unrouted $::env(RESULTS_DIR)/5_2_route_unrouted[eco_suffix].odb
  write_db $unrouted
  set commands [join [list \
    [list source $::env(SCRIPTS_DIR)/util.tcl] \
    [list source $::env(FLOW_DIR)/eco_common.tcl] \
    [list source $::env(SCRIPTS_DIR)/read_liberty.tcl] \
    [list read_db $unrouted] \
    [list set ::block [ord::get_db_block]] \
    [list set ::env(HPF_DENSE_GRID) $grid] \
    [list source $::env(PDN_TCL)] \
    [list pdngen -ripup] \
    [list pdngen] \
    [list source $::env(POST_PDN_TCL)] \
    [list utl::info FLW 996 "eco route: power grid built again with HPF_DENSE_GRID = $grid"] \
    [list route_detailed 5_2_eco_route[eco_suffix]] \
    [list write_db $routed]] "\n"]
  utl::info FLW 986 "eco route: building the grid and routing $unrouted in a session of its own"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) << $commands >@ stdout 2>@ stderr
  file delete $unrouted
} elseif {[dict size $nets] > 0 || [setting HPF_ECO_ROUTE_ALL 0]} {
  # with no net changed (threshold-voltage swaps alone), the routing stands
  route_detailed 5_2_eco_route[eco_suffix]
  write_db $routed
} else {
  utl::info FLW 997 "eco route: no net changed, detailed routing left as it was"
  write_db $routed
}
close [open $stamp w]

annotate $routed after
summary after
utl::info FLW 991 "eco route: $routed written, [dict size $changed] cells changed and [expr {[llength [$block getNets]] - $wired}] nets routed again"
