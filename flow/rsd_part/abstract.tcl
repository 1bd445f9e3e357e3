# Partition views for the top: abstract LEF and a timing model at the slow corner

source [file dirname [info script]]/setup.tcl
source flow/lib/common.tcl
load_stage place
write_abstract_lef -bloat_occupied_layers $results_dir/rsd_part.lef

# The model is written from the SDC without its set_driving_cell lines, because the clock
# port's driver would otherwise count into every arc. One corner is loaded per session.
set model_sdc $results_dir/abstract.sdc
set source [open $sdc_file]
set target [open $model_sdc w]
puts $target "source /opt/signoff/sdc.tcl"
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line] && ![regexp {^\s*source\s} $line]} {
    puts $target $line
  }
}
close $source
close $target
set sdc_file $model_sdc
read_timing
estimate_parasitics -placement
write_timing_model -library_name rsd_part_slow $results_dir/rsd_part_slow.lib
