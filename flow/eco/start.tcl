# Start of a metal-only ECO on a level's routed database: the base level's final database with
# its timing, read for the patch of the ECO named by eco (ECO_BASE_DIR)

source flow/$::env(DESIGN_NAME)/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/spares.tcl
source flow/eco/settings.tcl
source flow/eco/metal_eco.tcl
set base_dir $::env(ECO_BASE_DIR)
read_technology $corners
read_db $base_dir/final.odb
read_timing 1
add_sram_hold_margin $sram_hold_uncertainty
set_routing_layers -signal $signal_layers -clock $route_clock_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $results_dir/reports
set report $results_dir/reports/eco.rpt
file delete $report
set cells_before [llength [[ord::get_db_block] getInsts]]
read_extracted_parasitics $results_dir/${eco}_start.spef
report_stage_timing "$eco start" $report
