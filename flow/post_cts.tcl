# After the clock tree

# Hang each SRAM clock pin on the nearest leaf of the register tree, a clock
# buffer that drives register clock pins, so the SRAM is clocked with the
# registers around it.
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves [list $net {*}[$inst getLocation]]
  }
}
if {[llength $::hpf_sram_clocks] > 0 && [llength $leaves] == 0} {
  utl::error FLW 930 "no register-tree leaf found for the SRAM clock pins"
}
foreach pair $::hpf_sram_clocks {
  lassign $pair iterm root
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "post_cts: [[$iterm getInst] getName] clock on [$best getName]"
}

# Read the mode's SDC again with the tree built, since port budgets follow the
# tree (at_mean_arrival then adds the reference pin), and repair against it.
set ::clock_tree_built 1
source $::env(HPF_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
