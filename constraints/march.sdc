# BIST engine states in mbist mode

# The collar selects decode the state of each March engine. Hold every engine
# in its test state (phase 1), so that the collars are timed selected. The
# flops store the register value and drive it inverted on QN.
foreach cell [get_cells -quiet {*march.phase*}] {
  if {[regexp {march\.phase\[([01])\]} [get_name $cell] -> bit]} {
    set_case_analysis [expr {$bit == 0 ? 0 : 1}] [get_pins [get_name $cell]/QN]
  }
}
