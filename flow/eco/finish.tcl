# End of a metal-only ECO: routing of the changed nets, the report, the final views and the lists
# of the change

# Routing of the changed nets
set freed [eco_freed_cells]
set routed [eco_route $eco_route_layers $eco_held_layers $results_dir/reports/${eco}_drc.rpt]
set violations [route_violations $results_dir/reports/${eco}_drc.rpt]
global_connect
set cells_after [llength [[ord::get_db_block] getInsts]]
set channel [open $report a]
puts $channel "$eco: [llength $::eco_cells] spares used ([join $::eco_cells { }])"
puts $channel "$eco: [llength $freed] cells freed ([join $freed { }])"
puts $channel "$eco: $routed nets routed, $violations router violations left, [expr {$cells_after - $cells_before}] instances added"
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
