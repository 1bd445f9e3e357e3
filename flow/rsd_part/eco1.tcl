# ECO 1 of rsd_part on the release 1.2 routed database: the self-test's functional elements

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
# Elements 13 and 14 of u_mbist become up r0 r0 w1 r1 and down r1 r1 w0 r0 at the alternating
# background. In the release 1.2 netlist the decode has one root net for each signal that
# changes: the read strobe (not write), the inverted value, the inverted background select and
# the sweep direction in both polarities. Each root keeps its driver and hands its loads to a gate
# of spare cluster 17, which lies 25 um from the decode. The element decodes that the new gates
# read are in the netlist already: element 14 (_01128_), not element 13 (_01241_), elements 7
# and 15 (_02406_), and the inverted operation bit 0 (_01237_).
set ::eco_nets {}
set ::eco_cells {}
global_route -start_incremental
eco_net _01128_ sg13g2_nor2_1
eco_net _01241_ sg13g2_nand2_1
eco_net _01237_ sg13g2_inv_1
eco_net _02406_ sg13g2_nor2_1
eco_net _01263_ sg13g2_and2_1
eco_net net10804 sg13g2_a21oi_1
eco_net _02407_ sg13g2_o21ai_1
eco_net _02309_ sg13g2_nand2_1
eco_net _02311_ sg13g2_and2_1

# Functional elements: 13 or 14
eco_gate spare_17_inv_2_a sg13g2_inv_2 {A _01128_} eco1_not_element14
eco_gate spare_17_nand2_1_a sg13g2_nand2_1 {A _01241_ B eco1_not_element14} eco1_function_element

# Read strobe: in elements 13 and 14 a read unless the operation is 2
eco_gate spare_17_nand2_1_b sg13g2_nand2_1 {A u_mbist.operation[1] B _01237_} eco1_function_read
eco_gate spare_17_mux2_1_a sg13g2_mux2_1 {S eco1_function_element A0 _01263_ A1 eco1_function_read} eco1_read _01263_

# Value: inverted in element 14
eco_gate spare_17_xor2_1_a sg13g2_xor2_1 {A net10804 B _01128_} eco1_not_value net10804

# Background: alternating from element 7 on
eco_gate spare_17_nor2_1_a sg13g2_nor2_1 {A u_mbist.element[3] B _02406_} eco1_solid _02407_

# Direction: element 14 runs down. The upward sweep drives seven address gates over 120 um, which
# a nor2_1 alone took to 0.77 ns of slew, so the cluster's buffer drives them.
eco_gate spare_17_nor2_1_b sg13g2_nor2_1 {A _02309_ B _01128_} eco1_up_term
eco_gate spare_17_buf_2_a sg13g2_buf_2 {A eco1_up_term} eco1_up _02311_
eco_gate spare_17_inv_2_b sg13g2_inv_2 {A eco1_up_term} eco1_down _02309_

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
