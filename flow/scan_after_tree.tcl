# Scan ports and scan enable after the clock tree
# Sourced by a partition's post-tree step, after the shared one
# (flow/post_cts.tcl). Needs HPF_SCAN_ENABLE_FANOUT.

set block [ord::get_db_block]

# Buffer the scan ports
# Ports stitched into a chain after placement meet a flop directly. The
# port keeps its net, and the cells move to a new one behind the buffer,
# so that functional loads on a chain's last flop stay unbuffered.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name "port_[string map {[ _ ] {}} [$port getName]]"
  set inner [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_master $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr buffered
}
utl::info FLW 967 "$buffered scan ports buffered"

# Build the scan enable tree, and repair it with scan_en free
source $::env(FLOW_DIR)/scan_enable.tcl
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
source $::env(HPF_SDC)

detailed_placement
check_placement -verbose
