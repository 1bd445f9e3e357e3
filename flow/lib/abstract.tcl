# Views of a level for the level above: abstract LEF and one timing view per session (VIEW_CORNER)

source flow/$::env(DESIGN_NAME)/setup.tcl
source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
load_stage final [list $corner]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}

# The model is written from the SDC without its set_driving_cell lines, because the clock
# port's driver would otherwise count into every arc. With one corner loaded, the view keeps
# that corner's own clock-to-output, and at the top the partitions are timed by their own view
# of the same corner.
set model_sdc $results_dir/abstract.sdc
set source [open $sdc_file]
set target [open $model_sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target
set sdc_file $model_sdc
read_timing 1
read_spef $results_dir/final.spef
write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib
