# Timing model of a level at one corner (CORNER), as written before its finishing (MODEL_RAW)

source flow/handoff/session.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
load_level $level [list $corner] $::env(PART_DIR) $::env(TOP_DIR)

read_model_sdc $::env(MODEL_SDC_SOURCE) $::env(MODEL_RAW)

write_timing_model -library_name ${level}_$corner -corner $corner $::env(MODEL_RAW)
