# Routing of either level: global route, repair on its wires, antennas, detailed route and fill

source flow/$::env(DESIGN_NAME)/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
load_stage clock $corners
read_timing 1
add_sram_hold_margin $sram_hold_uncertainty
set_routing_layers -signal $signal_layers -clock $route_clock_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report $results_dir/reports/route.rpt
file mkdir $results_dir/reports
file delete $report

# Trunk layers
# The trunks keep to their own layers whatever the router does with the clock range.
run_hook trunk_layers

# Antenna cells at the partition edge
# The partition's abstract has no antenna values, so the top's router sees neither the gates
# behind a partition input nor the drivers behind an output. The partition puts a diode beside
# each gate that an input port drives, and the top one beside each partition input and each
# gate that a partition drives.
if {$port_diodes} {
  protect_input_ports $diode_cell
}
if {$partition_diodes} {
  protect_partition_pins $diode_cell
}
if {$port_diodes || $partition_diodes} {
  global_connect
  detailed_placement
}

# Global route
# Overflow is judged here, before detailed routing, from the congestion report.
set congestion $results_dir/reports/congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations $congestion_iterations -allow_congestion -verbose
lassign [congestion_markers $congestion] overflow tracks
set die [[ord::get_db_block] getDieArea]
set gcells [expr {[microns [$die dx]] * [microns [$die dy]] / ($gcell_size * $gcell_size)}]
set share [expr {100.0 * $overflow / $gcells}]
set line [format "global route: %d of %.0f gcells over the adjusted capacity (%.2f%%), by %d tracks" \
  $overflow $gcells $share $tracks]
puts "Route: $line"
set channel [open $report a]
puts $channel $line
close $channel
if {$share > $overflow_limit} {
  error "Route: global route overflows in $overflow gcells, over $overflow_limit% of the die"
}

# Balance on global routes
# The trunks are far faster on their own layers than the estimate of the tree stage, so the
# delay in front of taps, SRAMs and partition pins is laid again from the global routes.
estimate_parasitics -global_routing
set clock_estimate -global_routing
global_route -start_incremental
$clock_balance
run_hook trunk_layers
detailed_placement
global_route -end_incremental

# Repair on global routes
estimate_parasitics -global_routing
report_clock_summary clk slow $sram_lead_radius $report
report_stage_timing "global route" $report
global_route -start_incremental
hold_port_nets 1
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
hold_port_nets 0
settle_tie_nets
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing "global route repaired" $report

# Antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $results_dir/reports/antenna_global.rpt

# Detailed route
detailed_route -output_drc $results_dir/reports/route_drc.rpt -verbose 1
set violations [route_violations $results_dir/reports/route_drc.rpt]
puts "Route: detailed route leaves $violations violations"
set channel [open $report a]
puts $channel "detailed route: $violations violations"
close $channel

# Fill
# Fill cells only, since decap cells break rule M1.b next to them.
filler_placement $fill_cells
global_connect
check_placement

save_stage route

# Reports
# Extraction comes after the database is written, because it drops the router's patches.
check_antennas -report_file $results_dir/reports/antenna.rpt
read_extracted_parasitics $results_dir/route.spef
report_clock_summary clk slow $sram_lead_radius $report
report_clock_summary clk fast $sram_lead_radius $report
report_stage_timing route $report
