# Deep-ring top clock trees: clk trunk along the south margin and up the centre channel, pclk tree

source [file dirname [info script]]/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
load_stage place $corners
read_timing
set_routing_layers -signal $signal_layers -clock $trunk_layers
make_trunk_rule
set block [ord::get_db_block]
set core [$block getCoreArea]

# Sinks
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set register_pins {}
foreach iterm [net_loads $clock_net] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "Clock: [llength $register_pins] register and gate pins, [llength $partition_pins] partition pins on clk"

# Trunk
# The root stands at the clk pin. Its net runs along the south margin to the four partition
# pins and up the channel between u_part1 and u_part2 to the tap of the top's own registers,
# which stands just north of the partitions. The tap is held in the first row there, because the
# delay cells in front of it drifted a row up once and the trunk then reached them on Metal4.
set pin_box [[$block findBTerm clk] getBBox]
set root_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [add_clock_buffer clk_root $clock_root_cell $root_x [expr {[microns [$core yMin]] + $row_height / 2}]]
drive_from $root $clock_net
set trunk_net [find_net clk_root]
move_loads $partition_pins $trunk_net
set partition_top 0
foreach inst [block_instances] {
  set partition_top [expr {max($partition_top, [microns [[$inst getBBox] yMax]])}]
}
set tap [add_clock_buffer clk_leaf $clock_tap_cell $root_x [expr {$partition_top + $tap_north_space}]]
seat_clock_buffer $tap
drive_from $tap $trunk_net
set leaf_net [find_net clk_leaf]
move_loads $register_pins $leaf_net
mark_trunks [list clk_root] $results_dir/clock_trunks.txt
global_connect
detailed_placement

# Trees
# The gated trees come first, so that the tap's tree is balanced against them. pclk gets a tree
# of its own from its port.
set pclk_net [[$block findBTerm pclk] getNet]
set gated [gated_nets [list $leaf_net $pclk_net]]
if {[llength $gated] > 0} {
  clock_tree_synthesis -clk_nets [net_names $gated] -sink_clustering_size $cts_cluster_size \
    -buf_list $cts_buffers -apply_ndr none {*}$cts_args
}
clock_tree_synthesis -clk_nets [net_names [list $leaf_net $pclk_net]] -sink_clustering_size $cts_cluster_size \
  -buf_list $cts_buffers -apply_ndr none {*}$cts_args

# A clock of a few registers can be left without a tree, which sign-off fails, so its port
# gets a buffer at least.
foreach net [list $pclk_net] {
  set driver_less 1
  foreach iterm [net_loads $net] {
    if {[is_buffer [$iterm getInst]]} {
      set driver_less 0
    }
  }
  if {$driver_less} {
    insert_buffer -buffer_cell $clock_tap_cell -net [get_nets [$net getName]] \
      -buffer_name [$net getName]_root -net_name [$net getName]_tree
    puts "Clock: [$net getName] had no tree, a buffer was put at its port"
  }
}
limit_tap_fanout [list $leaf_net $pclk_net] $clock_fanout_limit $clock_tap_cell
global_connect
detailed_placement

# Spare flops
# With the trees built, the spare flops are held out of repair like the other spares.
hold_spares 1

# Buffer sizes and clusters
read_timing 1
estimate_parasitics -placement
size_tree_buffers [list $leaf_net $pclk_net] $clock_size_cells $clock_slew_aim
estimate_parasitics -placement
balance_clusters [list $leaf_net] slow $clock_cluster_delay_cell $clock_cluster_spread
detailed_placement

# Balance with the partitions
# The partition pins sit on the trunk, ahead of the top's registers by about the tap's tree.
# Delay in front of the tap, or in front of the partition pins, brings the top's registers to
# the partition pins' arrival plus the partitions' own insertion delay from their timing view.
read_timing 1
estimate_parasitics -placement
balance_top_clock
detailed_placement

# Scan chains in tree order
set rows {}
foreach {domain chains} [concat {*}$scan_chains] {
  foreach chain $chains {
    [$block findBTerm [lindex $chain 1]] disconnect
  }
  lappend rows {*}[restitch_domain $domain $chains $scan_order_corner]
}
puts "Scan: [remove_idle_buffers] buffers left idle by the new chains removed"
write_scan_chains $rows $results_dir/scan_chains.txt

# Timing after the tree
# The port budgets follow the tree, so the SDC is read again now that the clocks are propagated.
read_timing 1
add_sram_hold_margin $sram_hold_uncertainty
estimate_parasitics -placement
file mkdir $results_dir/reports
set report $results_dir/reports/clock.rpt
file delete $report
report_clock_summary clk slow $partition_lead_radius $report
report_clock_summary pclk slow $partition_lead_radius $report
report_stage_timing tree $report
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
settle_tie_nets
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_clock_summary clk slow $partition_lead_radius $report
report_clock_summary clk fast $partition_lead_radius $report
report_clock_summary pclk slow $partition_lead_radius $report
report_stage_timing clock $report

save_stage clock
