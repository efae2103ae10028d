# Hold windows of the input ports, on the routed database after the ECO rounds
#
# The input delays of the top refer to the reference pin, the register
# nearest the mean clock arrival, so launch and capture share no clock path
# and the early and late derates apply to the whole latency of both. The
# ingress port registers' branch carries more wire delay than the reference
# pin's, which does not scale with the corner, so their inputs can miss hold
# at FF with setup slack to spare at SS. The RVT delay cells that the hold
# repairs put in front of them cost about three times their FF delay at SS,
# and the SLVT ones about 1.75 times (the kit's Liberty at 15 ps and 1 fF).
#
# This stage takes each input in HPF_ECO_WINDOW_INPUTS whose worst hold path
# is under HPF_ECO_WINDOW_HOLD_MARGIN ps, swaps the RVT and LVT delay cells
# on that path that drive it alone to their SLVT flavour, and then puts SLVT
# delay cells (HPF_ECO_WINDOW_CELLS, each with a first guess of its delay at
# FF and SS in ps) in front of the endpoint until hold reaches the margin,
# while setup keeps HPF_ECO_WINDOW_SETUP_MARGIN ps. The touched nets are
# routed again, and every net where HPF_ECO_ROUTE_ALL = 1.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set routed $::env(RESULTS_DIR)/5_2_route.odb
set kept $::env(RESULTS_DIR)/5_2_route_pre_eco_window.odb
set stamp $::env(RESULTS_DIR)/5_2_eco_window.done
if {[file exists $stamp] && [file mtime $stamp] >= [file mtime $routed] && [file exists $kept]} {
  utl::info FLW 1000 "eco window: $routed is this stage's output, starting again from $kept"
} else {
  file copy -force $routed $kept
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $kept
set block [ord::get_db_block]
source $::env(FLOW_DIR)/net_names.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

set inputs [setting HPF_ECO_WINDOW_INPUTS {}]
set hold_margin [setting HPF_ECO_WINDOW_HOLD_MARGIN 5]
set setup_margin [setting HPF_ECO_WINDOW_SETUP_MARGIN 10]
set cells [setting HPF_ECO_WINDOW_CELLS {}]
if {![llength $inputs] || ![llength $cells]} {
  utl::error FLW 1001 "eco window: HPF_ECO_WINDOW_INPUTS and HPF_ECO_WINDOW_CELLS must be set"
}

read_constraints $kept window_before
summary "window before"
record_design
set ports [get_ports -quiet $inputs]
if {![llength $ports]} {
  utl::error FLW 1002 "eco window: HPF_ECO_WINDOW_INPUTS matches no input"
}

# New nets are timed on Steiner trees, the others on the SPEF.
log_cmd global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_route_window_before.spef
}
legalize

# The resizer's repair readies its parasitics state for insert_buffer, as in
# flow/eco_route.tcl: without it, the first insert_buffer after the swaps
# stopped with EST-0104 (inconsistent parasitics state) on hpf_top-r32, with
# odb swaps as with replace_cell. Slew is repaired with scan_en free, as
# there.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
}
log_cmd repair_design -slew_margin [setting HPF_ECO_SLEW_MARGIN 15] -cap_margin [setting HPF_ECO_CAP_MARGIN 15] -verbose
if {[llength $scan_enable]} {
  set_case_analysis [expr {$::env(HPF_MODE) eq "shift" ? 1 : 0}] $scan_enable
}
summary "window after repair_design"

# Read every path before the first change, since a netlist change or a
# slack query ends the paths found before it.
set pins {}
set slower {}
foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.05}]] {
  set pin [get_full_name [get_property $path endpoint]]
  if {$pin in $pins} {
    continue
  }
  lappend pins $pin
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output" ||
        [catch {get_cells -of_objects $point_pin} cell] || $cell eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(HB[1-4]xp67_ASAP7_75t)_(R|L)$} $master -> base]} {
      lappend slower [list [get_full_name $cell] ${base}_SL [get_full_name $point_pin]]
    }
  }
}
utl::info FLW 1003 "eco window: [llength $pins] endpoints of [llength $ports] inputs under the hold margin of $hold_margin ps"

# swap the delay cells that drive one load alone
set swapped 0
foreach entry $slower {
  lassign $entry name master output
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $output]] -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set cell [get_cells $name]
  if {[get_property $cell ref_name] ne $master} {
    replace_cell $cell $master
    incr swapped
  }
}
utl::info FLW 1004 "eco window: $swapped delay cells swapped to SLVT"
summary "window after the swaps"

# delay cells in front of each endpoint, the smallest that reaches the
# margin or else the largest that keeps the setup margin; each cell's delay
# is taken as its measured effect on the last pin that it went in front of
set guess [dict create]
foreach {cell hold_delay setup_delay} $cells {
  dict set guess $cell [list $hold_delay $setup_delay]
}
set added 0
set mended 0
set left {}
foreach name $pins {
  set pin [get_pins $name]
  set hold_before [pin_slack $pin min]
  set setup_before [pin_slack $pin max]
  for {set step 1} {$step <= 6} {incr step} {
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    if {$hold >= $hold_margin} {
      break
    }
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
    insert_buffer -load_pins $pin -buffer_cell $choice -buffer_name eco_window_$added \
      -net_name eco_window_${added}_net
    set hold_delay [expr {[pin_slack $pin min] - $hold}]
    set setup_delay [expr {$setup - [pin_slack $pin max]}]
    if {$hold_delay > 0 && $setup_delay > 0} {
      dict set guess $choice [list $hold_delay $setup_delay]
    }
  }
  if {[pin_slack $pin min] >= $hold_margin} {
    incr mended
  } else {
    lappend left [list $name $hold_before $setup_before]
  }
}
utl::info FLW 1005 "eco window: $added delay cells in front of [llength $pins] endpoints, $mended of them at the hold margin"
foreach entry [lrange $left 0 19] {
  lassign $entry name hold_before setup_before
  utl::info FLW 1006 [format "eco window: %s left at hold %.1f ps (%.1f before), setup %.1f ps (%.1f before)" \
    $name [pin_slack [get_pins $name] min] $hold_before [pin_slack [get_pins $name] max] $setup_before]
}
summary "window after the delay cells"

legalize
check_placement -verbose
global_connect
set changed [changed_cells]
set nets [touched_nets]
set destroyed 0
dict for {name net} $nets {
  incr destroyed [destroy_wire $net]
}
utl::info FLW 1007 "eco window: [dict size $changed] cells placed, wires of $destroyed of [dict size $nets] touched nets destroyed"
log_cmd global_route -end_incremental -allow_congestion
if {[setting HPF_ECO_ROUTE_ALL 0]} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr destroyed [destroy_wire $net]
    }
  }
  utl::info FLW 1008 "eco window: wires of $destroyed more signal nets destroyed, every net routed again along its guides"
}
if {[dict size $nets] > 0 || [setting HPF_ECO_ROUTE_ALL 0]} {
  route_detailed 5_2_eco_window
} else {
  utl::info FLW 1009 "eco window: no net changed, detailed routing left as it was"
}
write_db $routed
close [open $stamp w]

annotate $routed window_after
summary "window after"
utl::info FLW 1010 "eco window: $routed written, [dict size $changed] cells changed"
