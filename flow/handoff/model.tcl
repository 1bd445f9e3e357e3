# Timing model of a level at one corner (CORNER), as written before its finishing (MODEL_RAW)

source flow/handoff/session.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
load_level $level [list $corner] $::env(PART_DIR) $::env(TOP_DIR)

# Model constraints
# The plain functional SDC without its drivers, which would count into every arc
set channel [open $::env(MODEL_SDC_SOURCE)]
set lines [split [read $channel] \n]
close $channel
set model_sdc [file rootname $::env(MODEL_RAW)].sdc
set model [open $model_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $model $line
  }
}
close $model
read_sdc $model_sdc

write_timing_model -library_name ${level}_$corner -corner $corner $::env(MODEL_RAW)
