# Abstract LEF of a level for the level above

source flow/$::env(DESIGN_NAME)/setup.tcl
source flow/lib/common.tcl
load_stage final
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
