# Slow-corner model of rsd_part timed on the nominal parasitics, as the flow's own views were
# written before release 1.1. The model comparison must reject it.

source flow/handoff/session.tcl
load_level rsd_part slow $::env(PART_DIR) $::env(TOP_DIR)
read_spef -corner slow $::env(PART_DIR)/rsd_part_nom.spef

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

write_timing_model -library_name rsd_part_slow -corner slow $::env(MODEL_RAW)
