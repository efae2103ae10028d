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

# write the view of this corner and the abstract
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
utl::info FLW 932 "wrote $::env(DESIGN_NAME)_$corner.lib from $source_stage"
