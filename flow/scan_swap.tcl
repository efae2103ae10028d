# Scan flop swap

# Swap on the Yosys netlist, before any session has read the SDC, because an
# exception that names a replaced flop would lose it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
read_verilog $netlist
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]

# Replace each plain flop by the scan flop of equal drive under the same
# name. SE joins scan_en. SI joins the flop's own QN for now, a net of its
# own that the chain stitch replaces, and one that holds its value in shift.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} [$plain getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 904 "$swapped flops swapped for scan flops"

# Stop on any flop left without a scan twin.
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match ASYNC* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    utl::warn FLW 905 "[$inst getName] ($master) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 906 "$plain flops are not scan flops"
}

# Rewrite the netlist only when it changed, so that a second pass leaves the
# later stages up to date.
if {$swapped > 0} {
  write_verilog $netlist
}
