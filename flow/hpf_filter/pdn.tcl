# Filter power grid

source $::env(FLOW_DIR)/partition_pdn.tcl
source $::env(FLOW_DIR)/macros.tcl

# Add a strap pair in the rows west of each way column. Rows stop 2 um short
# of a macro, and the core VDD straps at 22.57 and 130.57 um fall just past
# the row ends, beside the west and east way columns, so that they reach no
# rail. The cells in the last 5 um of rows took VDD from the strap before,
# through the rails alone: hpf_filter-r15 dropped 1.06% on VDD at a clock
# leaf buffer there (127.8, 61.8 um), and 0.41% on VSS, whose straps stand
# inside the rows.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($micron)}]
set column_edges {}
foreach way [macros_of fakeram7_64x256] {
  set edge [expr {[[$way getBBox] xMin] / double($micron)}]
  if {[lsearch -real $column_edges $edge] < 0} {
    lappend column_edges $edge
  }
}
foreach edge [lsort -real $column_edges] {
  set offset [expr {$edge - $::env(MACRO_ROWS_HALO_X) - 2.6 - $core_left}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
    -offset $offset -starts_with POWER -extend_to_boundary
  utl::info FLW 968 [format "strap pair at %.3f um, west of the way column at %.3f um" [expr {$offset + $core_left}] $edge]
}
