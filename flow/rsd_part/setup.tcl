# Layout settings of the partition rsd_part

set design rsd_part
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/rsd_part"}]
set netlist $results_dir/synth.v

# Libraries and views
# The long-life set-up gives the technology LEF and the Liberty copies at the slow corner.
set setup_dir [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : "build/setup"}]
set tech_lef $setup_dir/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
set macro_lefs [list \
  $platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set slow_libs [list \
  $setup_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $setup_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $setup_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set typ_libs [list \
  $setup_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $setup_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $setup_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set fast_libs [list \
  $setup_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $setup_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $setup_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds [list \
  $platform_dir/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
  $platform_dir/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Constraints
# The functional SDC holds the long-life derates.
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rsd_part.func.sdc"}]

# Floorplan
# The outline is sized for 62% utilization of SRAM and cell area in the final layout, about 3.5
# times as tall as wide (see floorplan.tcl for the figures). Placement repair, the clock tree
# and hold repair grow the cells with scan by layout_growth: 568,831 um2 of final cells against
# 507,595 um2 with scan in the first layout with shared tie cells and a tree sized for load.
# The release's outline limit, below the locked goal, for the self-test and the spares: the
# release before it was 2,133,887 um2 against a limit of 2,190,000 um2.
set outline_limit 2230000.0
set target_utilization 0.62
set layout_growth 0.12
set aspect_ratio 3.5
set core_margin 10.0
set site_width 0.48
set row_height 3.78
set sram_256_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_512_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_bank_regexp {bank[^0-9]*([0-9]+)}
set sram_slice_regexp {(?:slice|sram)[^0-9]*([0-9]+)}
set sram_halo 20.0
set sram_pin_halo 30.0
set column_south_space 40.0
set event_buffer_north_space 20.0

# Pins
set pin_size(Metal2) {0.30 1.00}
set pin_size(Metal3) {1.00 0.30}
set adc_pin_pitch 1.92
set north_pin_pitch 1.44
set north_pin_share 0.60
set north_group_gap 7.2
set north_pin_groups {
  {desc_valid desc_ready desc_start desc_len desc_zs desc_event}
  {frag_valid frag_ready frag_data frag_last}
  {cfg_req cfg_write cfg_addr cfg_wdata cfg_rdata cfg_ack}
  {scan_en test_mode scan_in scan_out}
  {rst_n}
}
# The status queue stands east of the event buffer, so its pins end the row at the east limit
# of the north pins. From the west end, stat_mask[0] had its port buffer 447 um from its pin.
set north_east_pin_groups {
  {stat_valid stat_ready stat_mask stat_overrun stat_len stat_event}
}

# Power grid
set rail_width 0.44
# Each Metal5 strap lies on a rail of its own net (VDD 3.78 um above a row edge of VSS, and
# VSS seven rows above that), so the rails' stacked vias keep clear of the other net.
set metal5_strap_width 1.80
set metal5_strap_pitch 60.48
set metal5_strap_offset 33.12
set metal5_strap_spacing 24.66
set top_strap_width 3.20
set top_strap_pitch 40.32
set top_strap_offset 20.16

# Scan
set scan_enable_port scan_en
set test_ports {scan_en test_mode}
set scan_chains {
  {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}}
}
set scan_strip_height 30.0
set scan_port_buffer_cell sg13g2_buf_4
set scan_sync_first_stage {*stage1*}
# The chains are stitched again after the clock tree, in its order at the fast corner.
set scan_order_corner fast

# Placement
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set place_density 0.70
set place_timing_driven 1
set repair_slew_margin 10
set repair_cap_margin 10
# Tie cells are shared by at most the library's default fanout limit of pins each, and a group
# of pins is split off for a cell of its own where that saves 100 um of its bounding box.
set tie_fanout 8
set tie_split_penalty 100.0
set report_path_count 10

# Spare cells
# Clusters of ten cells for metal-only changes, about 1% of the final cells, with inputs tied low
# and outputs open. The flow spreads them over the standard-cell area at spare_halo or more from
# the SRAMs, sampled every spare_pitch. The check holds the farthest point of that area from a
# cluster centre to the limit, against 157 um in the first layout with spares.
set spare_cluster {sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_xor2_1 1 sg13g2_mux2_1 1
  sg13g2_dfrbpq_1 1}
set spare_clusters 30
set spare_halo $sram_halo
set spare_pitch 10.0
set spare_distance_limit 165.0

# Corners
# Clock tree and routing stages time the slow and fast corners together.
set corners {slow fast}

# Clock tree
# The trunk runs from a root buffer at the clk pin up the centre channel on TopMetal1, with a
# branch buffer at the height of each row of SRAM clock pins and Metal5 branches out to the
# columns. Each SRAM has a buffer of its own beside its pin, and the registers hang on leaf
# trees below a tap at each branch. CTS_ARGS adds the tree builder's own options.
set clock_root_cell sg13g2_buf_16
set clock_spine_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_8
set sram_tap_cell sg13g2_buf_4
set sram_tap_offset 40.0
set branch_reach 60.0
set cts_cluster_size 8
set clock_fanout_limit 8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Below the taps each buffer is then sized for its load, to the leaves' slew aim at the slow
# corner on estimated wires, and clusters of registers more than the spread ahead of the latest
# under their tap get delay.
set clock_size_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_aim 0.15
set clock_cluster_delay_cell sg13g2_buf_2
# A spread of 0.3 ns left 0.705 ns of skew on extracted wires, against the limit of 0.7 ns.
set clock_cluster_spread 0.15
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
set trunk_layers Metal5-TopMetal1
set clock_delay_cell sg13g2_buf_2
set tap_tolerance 0.05
set clock_balance balance_partition_clock
# Each SRAM is clocked 1.3 ns ahead of the registers within 150 um of its clock pin at the slow
# corner, and a pin that leads by more than 1.4 ns is delayed. The fast corner binds: its lead is
# about 0.45 of the slow one, and its input hold of 0.34 to 0.41 ns plus the SRAM margin needs
# about 0.55 ns there, so no delay cells go on the SRAM inputs. A lead of 0.9 ns left 0.2 ns
# short at the fast corner, although the slow corner's hold of 0.85 to 1.05 ns was met.
set sram_lead 1.3
set sram_lead_tolerance 0.1
set sram_lead_radius 150.0

# Repair after the tree
# Hold into the SRAMs needs a margin of 0.1 ns at the slow corner. It is given to the SRAM clock
# pins alone, as hold uncertainty of 0.05 + 0.1 - 0.03 ns on top of the repair's margin of 0.03 ns.
# Setup repair keeps 0.05 ns in hand, since the last hold repair on routed wires can take a few
# picoseconds from a path that ended exactly at zero.
set setup_margin 0.05
set hold_margin 0.03
set sram_hold_uncertainty 0.12
# Repair on extracted wires reads the nominal extraction, and the sign-off's slow corner sees
# about 1.12 times its capacitance. A capacitance margin of 20% keeps every net within 90% of the
# 70% limit there.
set routed_cap_margin 20
# On extracted wires, registers that an input port reaches with less than 0.1 ns of setup slack
# are clocked later by up to 0.3 ns, in two passes (see skew_port_captures).
set extracted_balance skew_port_captures
set port_skew_target 0.10
set port_skew_limit 0.30

# Routing
# The trunks keep to their own layers. The other clock nets stay below TopMetal1, so that the
# clock lane holds the trunk alone.
set route_clock_layers Metal2-Metal5
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 10
set congestion_iterations 50
# Overflow at global route over the adjusted capacity is accepted in at most this share of the
# gcells (7.2 um, 15 Metal2 tracks), where every such gcell still has free tracks.
set gcell_size 7.2
set overflow_limit 3.0
set port_diodes 1
set partition_diodes 0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
