# ECO of either level on its routed database: repair on extracted wires, incremental routing

source flow/$::env(DESIGN_NAME)/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/spares.tcl
load_stage route $corners
read_timing 1
add_sram_hold_margin $sram_hold_uncertainty
set_routing_layers -signal $signal_layers -clock $route_clock_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook trunk_layers
set report $results_dir/reports/eco.rpt
file mkdir $results_dir/reports
file delete $report

# Timing of the routed wires
read_extracted_parasitics $results_dir/eco_start.spef
report_stage_timing "eco start" $report

# Balance on extracted wires
# A level that names a balance here has its clock laid again from the extracted arrivals, and is
# routed and extracted once more before the repair. The delay is laid on placement estimates,
# which overstate a buffer's step, so a second pass takes up what the first left.
if {$extracted_balance ne ""} {
  remove_fillers
  foreach pass {1 2} {
    global_route -start_incremental
    $extracted_balance $pass
    run_hook trunk_layers
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results_dir/reports/eco_balance_drc.rpt -verbose 1
    read_extracted_parasitics $results_dir/eco_balance.spef
  }
  report_clock_summary clk slow $sram_lead_radius $report
  report_clock_summary clk fast $sram_lead_radius $report
  report_stage_timing "eco balanced" $report
}

# Port budgets
# The budgets count from the register clock pin that the SDC picks by the clock arrivals, and
# the extracted wires and the balance have moved those since the SDC was read, so it is read
# again for the repair. With the pick from before extraction, the repair left an ADC input of the
# partition 0.02 ns short of hold at the fast corner in a fresh session.
read_timing 1
add_sram_hold_margin $sram_hold_uncertainty
set cells_before [llength [[ord::get_db_block] getInsts]]

# Repair
# The fill comes out for the repair and goes back after it. Only the nets that the repair
# touched are routed again.
remove_fillers
global_route -start_incremental
hold_port_nets 1
repair_design -slew_margin $repair_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args

# Slew of the test nets
# The functional SDC holds the test ports constant, so the nets that they drive get no slew
# repair from it, while sign-off checks their slew in both modes.
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $repair_slew_margin -cap_margin $routed_cap_margin
set_case_analysis 0 [get_ports $test_ports]
hold_port_nets 0
settle_tie_nets
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results_dir/reports/eco_drc.rpt -verbose 1

# Repair on the routed wires
# The nets that the repair made were sized on estimates, and a long one can come out over the
# slew limit once routed: a scan output net of 1.5 mm at the top reached 0.76 ns. The design
# repair runs once more on the extracted wires, with setup and hold repair behind it, and the
# router routes again what they changed. Without the setup repair, revision B's partition ended
# 1 ps short on a status queue counter after the last hold repair.
read_extracted_parasitics $results_dir/eco_repair.spef
global_route -start_incremental
hold_port_nets 1
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $repair_slew_margin -cap_margin $routed_cap_margin
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
hold_port_nets 0
settle_tie_nets
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results_dir/reports/eco_drc.rpt -verbose 1
set violations [route_violations $results_dir/reports/eco_drc.rpt]
filler_placement $fill_cells
global_connect
check_placement
set channel [open $report a]
puts $channel "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] instances added with fill, $violations router violations left"
close $channel
puts "Eco: $violations router violations left"

# Final views
save_stage final
write_verilog $results_dir/final.v
set channel [open $results_dir/gds_inputs.txt w]
puts $channel "map $platform_dir/sg13g2.map"
puts $channel "lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]"
puts $channel "layouts [concat [list $cell_gds] $macro_gds]"
close $channel
puts "Eco: [write_spare_list $results_dir/reports/spares.txt] spares listed"

# Reports
check_antennas -report_file $results_dir/reports/antenna_final.rpt
read_extracted_parasitics $results_dir/final.spef
report_clock_summary clk slow $sram_lead_radius $report
report_clock_summary clk fast $sram_lead_radius $report
report_stage_timing final $report

# Insertion delay of the registers at each view corner, for the level above
set channel [open $results_dir/clock_insertion.txt w]
foreach corner $corners {
  puts $channel [format "%s %.4f" $corner [register_mean_arrival clk $corner]]
}
close $channel
