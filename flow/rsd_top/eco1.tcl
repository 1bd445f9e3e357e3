# ECO 1 of rsd_top on the release 1.2 routed database: the revision byte of ID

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
read_extracted_parasitics $results_dir/eco1_start.spef
report_stage_timing "eco1 start" $report

# Patch
# ID reads 0x52534402: bit 0 of the local read data becomes core_ready & paddr[2] and bit 1
# becomes !paddr[2]. In the release 1.2 netlist the bridge loads bit 0 through an o21ai whose
# inputs give core_ready | !paddr[2] (_05304_), and bit 1 has no local term, since it was 0. Both
# come from spare cluster 20, 80 um from the bridge. The loading condition is _05303_ (idle,
# with a local or core access that may start) with the hold term net6177 low.
set ::eco_nets {}
set ::eco_cells {}
global_route -start_incremental
eco_net net778 sg13g2_buf_1
eco_net u_apb_bridge.u_ready_sync.stage2 sg13g2_sdfrbpq_2
eco_net _05303_ sg13g2_nor3_1
eco_net _05298_ sg13g2_inv_1
eco_net net6177 sg13g2_inv_1
eco_net _05304_ sg13g2_o21ai_1
eco_net _05315_ sg13g2_a22oi_1
eco_net _05316_ sg13g2_inv_1

# Bit 0: core_ready where paddr[2] is 1, else 0, on both OR inputs of the bridge's o21ai
eco_gate spare_20_mux2_1_a sg13g2_mux2_1 {S net778 A1 u_apb_bridge.u_ready_sync.stage2} eco1_local_bit0
eco_move_pin _11125_ A1 eco1_local_bit0
eco_move_pin _11125_ A2 eco1_local_bit0

# Bit 1: paddr[2] low on a local load, ORed into the register's next state
eco_gate spare_20_nand2_1_a sg13g2_nand2_1 {A _05303_ B _05298_} eco1_not_local_bit1
eco_gate spare_20_nor2_1_a sg13g2_nor2_1 {A eco1_not_local_bit1 B net6177} eco1_load_bit1
eco_gate spare_20_inv_2_a sg13g2_inv_2 {A eco1_load_bit1} eco1_not_load_bit1
eco_gate spare_20_nand2_1_b sg13g2_nand2_1 {A _05315_ B eco1_not_load_bit1} eco1_next_bit1 _05316_

# Routing of the changed nets
set freed [eco_freed_cells]
set routed [eco_route $eco_route_layers $eco_held_layers $results_dir/reports/eco1_drc.rpt]
set violations [route_violations $results_dir/reports/eco1_drc.rpt]
global_connect
set cells_after [llength [[ord::get_db_block] getInsts]]
set channel [open $report a]
puts $channel "eco1: [llength $::eco_cells] spares used ([join $::eco_cells { }])"
puts $channel "eco1: [llength $freed] cells freed ([join $freed { }])"
puts $channel "eco1: $routed nets routed, $violations router violations left, [expr {$cells_after - $cells_before}] instances added"
close $channel
if {$cells_after != $cells_before} {
  error "Eco: the route added [expr {$cells_after - $cells_before}] instances"
}

# Final views
# The lists of the change come after the database, which the hand-off package requires of every
# file made from it.
save_stage final
set channel [open $results_dir/reports/eco_spares_used.txt w]
puts $channel [join $::eco_cells \n]
close $channel
set channel [open $results_dir/reports/eco_freed_cells.txt w]
puts $channel [join $freed \n]
close $channel
set channel [open $results_dir/reports/eco_nets.txt w]
puts $channel [join [lmap net $::eco_routed {$net getName}] \n]
close $channel
write_verilog $results_dir/final.v
set channel [open $results_dir/gds_inputs.txt w]
puts $channel "map $platform_dir/sg13g2.map"
puts $channel "lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]"
puts $channel "layouts [concat [list $cell_gds] $macro_gds]"
close $channel
puts "Eco: [write_spare_list $results_dir/reports/spares.txt] spares listed"
check_antennas -report_file $results_dir/reports/antenna_final.rpt
read_extracted_parasitics $results_dir/final.spef
report_clock_summary clk slow $sram_lead_radius $report
report_clock_summary clk fast $sram_lead_radius $report
report_stage_timing final $report
set channel [open $results_dir/clock_insertion.txt w]
foreach corner $corners {
  puts $channel [format "%s %.4f" $corner [register_mean_arrival clk $corner]]
}
close $channel
