# Parasitics of a level's final layout by one rule set (EXTRACT_RULES), written to EXTRACT_SPEF

source flow/$::env(DESIGN_NAME)/setup.tcl
source flow/lib/common.tcl
load_stage final
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
