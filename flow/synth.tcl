# Arauca-HPF synthesis
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Read cells, macros and partition views as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$::env(LIB_FILES)

# Read the RTL with the package first
set blackboxes {}
foreach module [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend blackboxes --blackboxed-module $module
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes --blackboxed-module $module
  }
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$blackboxes {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the pipeline stations' and the reset copies' registers apart. Flattened
# synthesis merges registers with equal inputs, such as the header and payload
# stations or the reset copies and stage three, which must stand apart.
yosys proc
setattr -set keep 1 w:*_station.data_out* w:*_station.control_out* %u w:u_reset.*_copy %u w:u_reset.core_reset %u %ci1 t:\$dff t:\$sdff %u %i

# Generic synthesis, flattened, without the stock adder map. FSM recoding
# stays off, so that the BIST engine states keep their binary register names.
synth -top $top -flatten {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map flops, then logic for the core period
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Tidy the netlist and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $results/1_2_yosys.v

# Drop the parameters that the RTL front end leaves on black box instances,
# because the timer reads the partitions as Liberty cells without any.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set file [open $results/1_2_yosys.v]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set skipping 0
  foreach line $lines {
    if {[regexp {^(\s*)(\S+) #\($} $line -> indent type] && $type in $::env(SYNTH_BLACKBOXES)} {
      set skipping 1
    } elseif {$skipping && [regexp {^\s*\) (\S+) \($} $line -> name]} {
      lappend kept "$indent$type $name ("
      set skipping 0
    } elseif {!$skipping} {
      lappend kept $line
    }
  }
  set file [open $results/1_2_yosys.v w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
