# Timing view constraints

# Leave the clock ports without a driving cell. write_timing_model counts a
# clock port's driving cell into every arc, and the top's SDC drives every
# input, so the command is wrapped while the mode's SDC is read.
rename set_driving_cell hpf_handoff_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ni {core_clk pclk}} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    hpf_handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
source constraints/$::env(DESIGN_NAME)/func.sdc
rename set_driving_cell {}
rename hpf_handoff_set_driving_cell set_driving_cell
