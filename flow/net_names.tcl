# Net names apart from instance names

# A net that shares its name with an instance makes the written netlist
# unreadable (Yosys: "Cannot add cell ... a signal with the same name"). The
# scan port buffers and the scan enable tree of hpf_lane-r9 and
# hpf_filter-r16 were built so. Such a net takes the suffix _net, as the
# flow now names them when it builds them.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet "${name}_net"] ne "NULL"} {
    utl::error FLW 970 "net names: ${name}_net is taken, cannot rename $name"
  }
  $net rename "${name}_net"
  incr renamed
}
utl::info FLW 969 "net names: $renamed nets renamed apart from instances"
