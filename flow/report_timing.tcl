# Placed timing at both corners

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the level's constraints afresh, with their derates.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/hpf_timing_$::env(HPF_MODE).rpt
set file [open $report w]

# Summarize setup at the slow corner and hold at the fast one.
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set summary [format "mode %s setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  $::env(HPF_MODE) $setup_wns $setup_tns $hold_wns]
puts $summary
puts $file $summary
close $file

# Write the worst paths, each endpoint once.
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
utl::info FLW 910 "paths in $report"
