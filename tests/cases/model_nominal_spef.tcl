# Slow-corner model of rsd_part timed on the nominal parasitics, as the flow's own views were
# written before release 1.1. The model comparison must reject it.

source flow/handoff/session.tcl
load_level rsd_part slow $::env(PART_DIR) $::env(TOP_DIR)
read_spef -corner slow $::env(PART_DIR)/rsd_part_nom.spef
read_model_sdc $::env(MODEL_SDC_SOURCE) $::env(MODEL_RAW)

write_timing_model -library_name rsd_part_slow -corner slow $::env(MODEL_RAW)
