# Partition timing view and abstract

# The stock abstract step reads the SDC that the flow wrote, which carries the
# clock port's driving cell. write_timing_model would count that cell into
# every arc, so this session reads the level's own SDC afresh with
# HPF_VIEW_SDC set. Run it once for each corner, with only that corner loaded.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 930 "write one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set source_stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source_stage.odb

# read the constraints with the tree built
set ::env(HPF_VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc $::env(HPF_SDC)

# annotate the parasitics of the routed block, or estimate them
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$source_stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  utl::warn FLW 931 "no $spef, parasitics estimated from placement"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# A partition's view is timed at the slews that the top gives its pins.
# write_timing_model writes scalars, so the clock port's transition is the
# one at which every arc of the model holds. Without it the port is ideal
# (0 ps), while the top's clock pin buffers give 12.7 to 22.9 ps at FF and
# 30.9 to 31.9 ps at SS (hpf_top-r30, flat timing); each 10 ps there moves
# the filter's input checks by about 1 ps. HPF_VIEW_CLOCK_TRANSITION gives
# corner and value pairs in ps. The data inputs keep the transition that the
# level's SDC gives them in this session (model_slew, 37 ps), and their checks
# become tables over the transition further down.
set model_slew 37
set derate_view [expr {![info exists ::env(HPF_VIEW_DERATE)] || $::env(HPF_VIEW_DERATE)}]
if {$derate_view} {
  set transitions [expr {[info exists ::env(HPF_VIEW_CLOCK_TRANSITION)] ?
    $::env(HPF_VIEW_CLOCK_TRANSITION) : {slow 30 fast 18 typ 22}}]
  if {![dict exists $transitions $corner]} {
    utl::error FLW 935 "no clock transition for corner $corner in HPF_VIEW_CLOCK_TRANSITION"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set_input_transition [dict get $transitions $corner] [get_ports $clock_ports]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $clock_ports scan_en]} {
      lappend inputs $port
    }
  }
  set_input_transition $model_slew $inputs
  utl::info FLW 936 "view timed at clock transition [dict get $transitions $corner] ps"
}

# write the view of this corner and the abstract
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view
# The corners' sessions run side by side, and only one writes the abstract.
if {![info exists ::env(HPF_WRITE_LEF)] || $::env(HPF_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# Put the on-chip variation into the input checks. write_timing_model leaves
# out set_timing_derate, and the top derates only cell and net delays, not a
# model's checks. On hpf_top-r28c the top read hold at the filter's
# fv_data[442] 21.5 ps better than flat timing, 11.9 ps of it from the missing
# derate on the filter's clock insertion and data path. Each input's worst
# path to a register or macro is timed from an input delay of zero with no
# uncertainty, with the derate and then without it, which must give the
# model's own values. The model is written before this, since a session
# that has timed anything writes derated output arcs.
if {!$derate_view} {
  utl::warn FLW 934 "input checks of $view left without the derate and at the SDC's slews (HPF_VIEW_DERATE = 0)"
  # its pins still get the kit's slew limit
  exec python3 [file dirname $::env(FLOW_DIR)]/scripts/derate_view.py $view \
    --limits-only --max-transition 320 >@ stdout 2>@ stderr
} else {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  # each input's worst path to a register of each clock, launched by that clock
  proc input_checks {file tag inputs} {
    set count 0
    foreach clock [all_clocks] {
      if {![llength [get_property $clock sources]]} {
        continue
      }
      set name [get_name $clock]
      set period [get_property $clock period]
      set_input_delay 0 -clock $clock $inputs
      foreach port $inputs {
        foreach edge {rise fall} {
          foreach {side type} {min hold max setup} {
            foreach path [find_timing_paths -path_delay $side -${edge}_from $port \
              -group_path_count 20 -endpoint_path_count 1] {
              set endpoint [get_property $path endpoint]
              if {[llength [get_ports -quiet [get_full_name $endpoint]]] ||
                  [get_name [get_property $path endpoint_clock]] ne $name} {
                continue
              }
              set slack [get_property $path slack]
              set value [expr {$type eq "hold" ? -$slack : $period - $slack}]
              puts $file [format "%s\t%s\t%s\t%s\t%s\t%.5f" $tag $name [get_full_name $port] $type $edge $value]
              incr count
              break
            }
          }
        }
      }
    }
    return $count
  }
  # The derated checks are timed at each data transition of
  # HPF_VIEW_INPUT_TRANSITIONS (ps, up to the kit's 320 ps limit, at the
  # cells' own index points) and become tables over it, since the model's
  # one value holds at 37 ps alone. On hpf_top-r30 the top drove the
  # filter's fv_data[73] at 9.5 ps, where its hold check is 8.6 ps larger
  # than at 37 ps with the clock at 12.7 ps: flat timing read -2.0 ps there
  # and the top +5.9 ps. The underated checks are timed at the model's own
  # transition, and must give back its values.
  set checks [open $view.checks w]
  set derated 0
  set slews [expr {[info exists ::env(HPF_VIEW_INPUT_TRANSITIONS)] ?
    $::env(HPF_VIEW_INPUT_TRANSITIONS) : {5 20 40 80 160 320}}]
  foreach slew $slews {
    set_input_transition $slew $inputs
    incr derated [input_checks $checks derated@$slew $inputs]
  }
  set_input_transition $model_slew $inputs
  unset_timing_derate
  set plain [input_checks $checks plain $inputs]
  close $checks
  utl::info FLW 933 "input checks of [llength $inputs] inputs timed: $plain without the derate, $derated with it at transitions of $slews ps"
  # the kit's cells' slew limit (default_max_transition, 320 ps at every
  # corner), which the port buffers inside hold the top's driver to in flat
  # timing
  exec python3 [file dirname $::env(FLOW_DIR)]/scripts/derate_view.py $view $view.checks \
    --max-transition 320 >@ stdout 2>@ stderr
}
utl::info FLW 932 "wrote $::env(DESIGN_NAME)_$corner.lib from $source_stage"
