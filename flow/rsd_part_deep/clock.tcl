# Deep-ring partition clock tree: TopMetal1 trunk up the centre, Metal5 branches to the SRAMs,
# leaf trees, and every SRAM clock pin sram_lead ahead of its registers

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

# Sinks
# An SRAM's clock pins on clk (A_CLK and A_BIST_CLK) are one sink of its branch.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks [sram_clock_pins]
set srams [dict create]
set register_pins {}
foreach iterm [net_loads $clock_net] {
  if {$iterm in $sram_clocks} {
    dict lappend srams [$iterm getInst] $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "Clock: [llength $register_pins] register and gate pins, [llength [concat {*}[dict values $srams]]] pins of [dict size $srams] SRAMs on clk"

# Branch heights
# The clock pins of both columns' slice s lie at one height, so one branch serves each slice. The
# event buffer's pin lies about 750 um above slice 2 and gets a branch of its own.
set core [$block getCoreArea]
set branches {}
foreach pins_of_sram [dict values $srams] {
  lassign [pins_location $pins_of_sram] x y
  set joined 0
  for {set index 0} {$index < [llength $branches]} {incr index} {
    lassign [lindex $branches $index] branch_y members
    if {abs($branch_y - $y) < $branch_reach} {
      lappend members $pins_of_sram
      set count [llength $members]
      lset branches $index [list [expr {($branch_y * ($count - 1) + $y) / $count}] $members]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend branches [list $y [list $pins_of_sram]]
  }
}
set branches [lsort -real -index 0 $branches]

# Clock lane
# The spine runs north in a lane midway between two TopMetal1 straps, between the event buffer's
# pin halo and bank 1's, and the other clock nets keep off TopMetal1.
set event_box {}
foreach inst [block_instances] {
  if {[string match $event_buffer_pattern [$inst getName]]} {
    set event_box [$inst getBBox]
  }
}
set sram_depth [microns [[[ord::get_db] findMaster $ring_sram_master] getHeight]]
set lane_west [expr {[microns [$event_box xMax]] + $sram_pin_halo}]
set lane_east [expr {[microns [$core xMax]] - $sram_depth - $sram_pin_halo}]
set lane_x [strap_gap [expr {($lane_west + $lane_east) / 2}] [microns [$core xMin]]]
puts [format "Clock: lane at %.2f um, between %.2f and %.2f um" $lane_x $lane_west $lane_east]

# Trunk
# clk enters at the south centre, and the root buffer beside it drives the trunk east to the foot
# of the lane. At each branch height the leaf tap stands in the lane and its spine buffer just
# east of it in the same row, and the balance seats the delay in front of the tap west of it in
# that row too, so the branch between them runs along one row. Left to legalization, the three
# stood in neighbouring rows, and the branch stepped 1.68 um between them on Metal4.
set spine_offset [expr {([[[ord::get_db] findMaster $clock_tap_cell] getWidth] \
  + [[[ord::get_db] findMaster $clock_spine_cell] getWidth]) / 2.0 / [$block getDbUnitsPerMicron]}]
set pin_box [[$block findBTerm clk] getBBox]
set root [add_clock_buffer clk_root $clock_root_cell [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
  [expr {[microns [$core yMin]] + $row_height / 2}]]
seat_clock_buffer $root
drive_from $root $clock_net
set trunk_net [find_net clk_root]
set trunks [list clk_root]
set leaf_nets {}
set taps {}
set index 0
foreach branch $branches {
  lassign $branch branch_y members
  set tap [add_clock_buffer clk_leaf_$index $clock_tap_cell $lane_x $branch_y]
  seat_clock_buffer $tap
  set spine [add_clock_buffer clk_branch_$index $clock_spine_cell [expr {$lane_x + $spine_offset}] $branch_y]
  seat_clock_buffer $spine
  drive_from $spine $trunk_net
  lappend trunks clk_branch_$index
  set branch_net [find_net clk_branch_$index]

  # Each SRAM hangs on the branch behind a buffer of its own next to its clock pins
  foreach pins_of_sram $members {
    lassign [pins_location $pins_of_sram] sram_x sram_y
    set side [expr {$sram_x < $lane_x ? 1 : -1}]
    set name clk_sram_[string map {. _ [ _ ] _ \\ {}} [[[lindex $pins_of_sram 0] getInst] getName]]
    set sram_tap [add_clock_buffer $name $sram_tap_cell [expr {$sram_x + $side * $sram_tap_offset}] $sram_y]
    drive_from $sram_tap $branch_net
    move_loads $pins_of_sram [find_net $name]
  }

  drive_from $tap $branch_net
  lappend leaf_nets [find_net clk_leaf_$index]
  lappend taps [list $branch_y [find_net clk_leaf_$index]]
  incr index
}

# Registers go to the leaf tap of the nearest branch height
foreach iterm $register_pins {
  lassign [iterm_location $iterm] x y
  set best ""
  foreach tap $taps {
    lassign $tap tap_y net
    if {$best eq "" || abs($tap_y - $y) < $best_distance} {
      set best $net
      set best_distance [expr {abs($tap_y - $y)}]
    }
  }
  move_loads [list $iterm] $best
}
foreach net $leaf_nets {
  puts "Clock: [$net getName] drives [llength [net_loads $net]] pins"
}
mark_trunks $trunks $results_dir/clock_trunks.txt
global_connect
detailed_placement

# Leaf trees
# The trees behind the clock gates come first, so that the taps' trees are balanced against them.
clock_tree_synthesis -clk_nets [net_names [gated_nets $leaf_nets]] -sink_clustering_size $cts_cluster_size \
  -buf_list $cts_buffers -apply_ndr none {*}$cts_args
clock_tree_synthesis -clk_nets [net_names $leaf_nets] -sink_clustering_size $cts_cluster_size \
  -buf_list $cts_buffers -apply_ndr none {*}$cts_args
limit_tap_fanout $leaf_nets $clock_fanout_limit $clock_tap_cell
global_connect
detailed_placement

# Spare flops
hold_spares 1

# Buffer sizes
read_timing 1
estimate_parasitics -placement
size_tree_buffers $leaf_nets $clock_size_cells $clock_slew_aim
estimate_parasitics -placement
balance_clusters $leaf_nets slow $clock_cluster_delay_cell $clock_cluster_spread
detailed_placement

# Balance and SRAM lead
# Delay goes in front of the early taps first, then in front of SRAM pins that lead by more than
# sram_lead and its tolerance. Where an SRAM leads by less, every tap is raised instead.
read_timing 1
estimate_parasitics -placement
balance_partition_clock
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
# The port budgets follow the tree, so the SDC is read again with the clock propagated.
read_timing 1
add_sram_hold_margin $sram_hold_uncertainty
estimate_parasitics -placement

file mkdir $results_dir/reports
set report $results_dir/reports/clock.rpt
file delete $report
report_clock_summary clk slow $sram_lead_radius $report
report_stage_timing tree $report
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
settle_tie_nets
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_clock_summary clk slow $sram_lead_radius $report
report_clock_summary clk fast $sram_lead_radius $report
report_stage_timing clock $report

save_stage clock
