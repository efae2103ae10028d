# Landing checks on the globally placed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(HPF_DB)] ? $::env(HPF_DB) : "3_3_place_gp.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]

# Make an object query that matches nothing fatal while an SDC is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc strict_queries {} {
  foreach query $::queries {
    rename ::$query ::ci_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::ci_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
}
proc plain_queries {} {
  foreach query $::queries {
    rename ::$query {}
    rename ::ci_$query ::$query
  }
}

# Read the flow's mode first, since its constraints stay for the timing checks.
set sdc_dir [file dirname $::env(SDC_FILE)]
set modes [concat $::env(HPF_MODE) [lsearch -all -inline -not {func mbist shift capture} $::env(HPF_MODE)]]
foreach mode $modes {
  puts "reading $sdc_dir/$mode.sdc"
  strict_queries
  if {[catch {read_sdc $sdc_dir/$mode.sdc} message]} {
    lappend failures "$mode.sdc: $message"
  }
  plain_queries
  if {$mode eq $::env(HPF_MODE)} {
    estimate_parasitics -placement

    # Every endpoint has a constraint, and no clock or loop is left unresolved.
    puts "checking constraints of mode $mode"
    set setup_report $::env(REPORTS_DIR)/ci_check_setup_$mode.txt
    check_setup -verbose > $setup_report
    set file [open $setup_report]
    set findings [string trim [read $file]]
    close $file
    if {$findings ne ""} {
      puts $findings
      lappend failures "check_setup in mode $mode: [lindex [split $findings \n] 0]"
    }
  }
}

# Every macro lies placed and fixed inside the core, clear of every other macro.
puts "checking macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set box_b [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$box_b xMax] && [$box_b xMin] < [$box xMax] && \
        [$box yMin] < [$box_b yMax] && [$box_b yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Every supply net reaches the macros and taps. Standard cells are not on rows
# before legalisation, so the check leaves them out here.
foreach net {VDD VSS} {
  puts "checking supply $net"
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "ci checks: [llength $failures] failed"
  exit 1
}
puts "ci checks: all passed"
close [open $::env(REPORTS_DIR)/ci_checks.pass w]
