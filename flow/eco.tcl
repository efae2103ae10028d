# Timing ECO on the routed database

# The ECO runs between detailed routing and fill. This session finds the
# swaps on the extracted database and writes them to eco_swaps.tcl, and
# flow/eco_apply.tcl applies them to a fresh copy of the routed database.
# Extraction reorders the wires of the database it reads, which dropped
# eight M2 shapes from the GDS when this session wrote it back.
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
file copy -force $routed $kept
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $kept
set block [ord::get_db_block]
# shared procedures; this stage's own annotate and summary below replace theirs
source $::env(FLOW_DIR)/eco_common.tcl

# annotate extracted parasitics at both corners
proc annotate {tag} {
  set spef $::env(RESULTS_DIR)/${::eco_stem}_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Read the parasitics ahead of the constraints, as flow/eco_route.tcl does.
# The port delays refer to the register nearest the mean clock arrival,
# chosen when the SDC is read, and read without wires that choice moved port
# paths by up to 25 ps against sign-off on hpf_filter-r16. The SPEF is read
# again after the SDC's loads.
annotate before
set ::clock_tree_built 1
read_sdc $::env(HPF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${eco_stem}_before.spef
}

proc summary {tag} {
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set hold_tns [sta::total_negative_slack -min -corner fast]
  utl::info FLW 940 [format "eco %s: setup WNS %.1f TNS %.1f ps (slow), hold WNS %.1f TNS %.1f ps (fast)" \
    $tag $setup $setup_tns $hold $hold_tns]
}

summary before

# Mend setup by threshold-voltage swaps alone. The three flavours of a cell
# share its outline and pins, so the routing and the extracted parasitics
# stand as they are. Sizing or buffering would need the touched nets routed
# again. Each pass swaps every cell on a failing path to its SLVT flavour.
# HPF_ECO_MODE picks the session's swaps: setup (the default) or hold.
set mode [setting HPF_ECO_MODE setup]
if {$mode ni {setup hold}} {
  utl::error FLW 929 "eco: HPF_ECO_MODE is $mode, not setup or hold"
}
set swapped 0
set swaps {}
for {set pass 1} {$mode eq "setup" && $pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max [expr {$::env(SETUP_SLACK_MARGIN) + 0.0}]]
  if {[llength $paths] == 0} {
    break
  }
  set done [swap_to_slvt $paths]
  set count [llength $done]
  lappend swaps {*}$done
  utl::info FLW 945 "eco pass $pass: [llength $paths] failing endpoints, $count cells swapped"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
if {$mode eq "setup"} {
  utl::info FLW 941 "eco: $swapped cells swapped to SLVT"
}

# In hold mode, mend hold the same way: each cell on a path under
# HPF_ECO_HOLD_MARGIN ps at the fast corner goes one flavour slower (SLVT to
# LVT, LVT to RVT) where the setup slack at each of its outputs keeps
# HPF_ECO_HOLD_SWAP_ROOM ps (30). The endpoint's register is left as it is.
# A hold repair with delay cells would need the touched nets routed again,
# and on hpf_filter-r18 the round that routed every net again left one hold
# endpoint at -4.2 ps. The pass runs once, on paths and slacks all read
# before the first swap. Every path's cells are read before any setup slack
# is asked for: with the setup slacks asked for between paths, the session
# stopped in the next path's points on hpf_filter-r18 (sta::Path::prevArc,
# signals 11 and 6), since a slack query searches again and frees the paths
# found before it.
if {$mode eq "hold"} {
  set db [ord::get_db]
  set room [setting HPF_ECO_HOLD_SWAP_ROOM 30]
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [expr {[setting HPF_ECO_HOLD_MARGIN 0] + 0.0}]]
  set path_count [llength $paths]
  set names {}
  foreach path $paths {
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  set candidates [dict create]
  foreach name $names {
    set cell [get_cells $name]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower] == 0 &&
        [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower] == 0} {
      continue
    }
    set target [$db findMaster $slower]
    if {$target eq "NULL"} {
      continue
    }
    set setup 1e9
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set setup [expr {min($setup, [pin_slack $output max])}]
    }
    dict set candidates $inst [list $target $slower $setup]
  }
  dict for {inst candidate} $candidates {
    lassign $candidate target slower setup
    if {$setup < $room} {
      utl::info FLW 943 [format "eco: %s kept, setup slack %.1f ps under the room of %s ps" \
        [$inst getName] $setup $room]
      continue
    }
    $inst swapMaster $target
    lappend swaps [list [$inst getName] $slower]
    incr swapped
  }
  utl::info FLW 944 "eco: $path_count endpoints under the hold margin, $swapped of [dict size $candidates] cells on their paths made slower"
}

annotate after
summary after

# write the swaps for the apply session
set file [open $::env(RESULTS_DIR)/${eco_stem}_swaps.tcl w]
foreach swap $swaps {
  puts $file [list swap {*}$swap]
}
close $file
