# Layout settings of the top rsd_top

set design rsd_top
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/rsd_top"}]
set part_dir [expr {[info exists ::env(PART_RESULTS_DIR)] ? $::env(PART_RESULTS_DIR) : "build/rsd_part"}]
set netlist $results_dir/synth.v

# Libraries and views
# The partition comes as its abstract LEF and the timing views of its final database.
set setup_dir [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : "build/setup"}]
set tech_lef $setup_dir/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
set macro_lefs [list \
  $platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $part_dir/rsd_part.lef]
set slow_libs [list \
  $setup_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $part_dir/models/rsd_part_slow.lib]
set typ_libs [list \
  $setup_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $part_dir/models/rsd_part_typ.lib]
set fast_libs [list \
  $setup_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $part_dir/models/rsd_part_fast.lib]
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
# The partition's GDS holds its SRAMs and cells already.
set macro_gds [list $part_dir/final.gds]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Constraints
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rsd_top.func.sdc"}]

# Floorplan
# The die is four partitions and three channels wide, with 25 um at the west and east edges.
# The channels are 39.84 um (83 sites) rather than 40, so that every partition stands on the
# top's Metal2 tracks. It is the partition's height tall, with 30 um below the row for the clock trunk and
# a 300 um strip above it for the top's logic, plus 30 um at the north edge.
set partition_master rsd_part
set partition_pattern {u_part[0-9]*}
set channel_width 39.84
set side_margin 24.96
set south_margin 30.24
set north_strip 300.0
set north_margin 30.0
set core_margin 10.0
set site_width 0.48
set row_height 3.78
set keep_out_size 300.0
# The release's outline limit, below the locked goal, for the taller partitions: the release
# before it was 10,198,144 um2 against a limit of 10,450,000 um2.
set outline_limit 10600000.0

# Pins
set pin_size(Metal2) {0.30 1.00}
set pin_size(Metal3) {1.00 0.30}
set north_pin_pitch 1.92
set north_group_gap 19.2
set north_pin_groups {
  {evt_valid evt_ready evt_data evt_last}
  {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr}
  {rst_n}
  {scan_en test_mode scan_in scan_out}
}
set west_pin_pitch 1.92
set west_pins {trig_strobe trig_tag trig_class}

# Power grid
set rail_width 0.44
set top_metal1_width 3.20
set top_metal1_pitch 40.32
# Each VSS strap stands 10.08 um west of its VDD strap, so that the second set in the north strip
# puts a strap of either net every 20.16 um. The VDD straps stay where they were, and the centre
# channel keeps 27 um free between its VDD strap and the next VSS strap for the trunk.
set top_metal1_offset 10.08
set top_metal1_spacing 6.88
set top_metal2_width 6.0
set top_metal2_pitch 60.0
set top_metal2_offset 15.0

# Scan
# Two chains in the core domain and one in the pclk domain; the partitions' chains pass
# through scan_in[15:0] and scan_out[15:0] in the netlist.
set scan_enable_port scan_en
set test_ports {scan_en test_mode}
set scan_chains {
  {clk {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]}}}
  {pclk {{scan_in[18] scan_out[18]}}}
}
set scan_strip_height 30.0
set scan_port_buffer_cell sg13g2_buf_4
set scan_sync_first_stage {*stage1*}
# The chains are stitched again after the clock tree, in its order at the fast corner.
set scan_order_corner fast

# Placement
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set place_density 0.60
set place_timing_driven 1
# Sign-off times the slow corner with every extracted capacitance 1.12 times, so repair keeps
# 20% below the slew limit. At 10% a scan link reached 0.77 ns against 0.75.
set repair_slew_margin 20
set repair_cap_margin 10
# Tie cells are shared by at most the library's default fanout limit of pins each, and a group
# of pins is split off for a cell of its own where that saves 100 um of its bounding box.
set tie_fanout 8
set tie_split_penalty 100.0
set report_path_count 10

# Spare cells
# As in the partition. The standard-cell area lies spare_halo or more from the partitions, which
# leaves out the strips under 20 um wide beside and below them (the ADC inputs' port buffers and
# diodes). At 1% of the cells, 18 clusters left the farthest point 188 um from a centre. 24 bring
# it to 166 um, near the partition's 158 um, and 26 would gain 3 um more. The first layout with
# spares measured 166 um.
set spare_cluster {sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_xor2_1 1 sg13g2_mux2_1 1
  sg13g2_dfrbpq_1 1}
set spare_clusters 24
set spare_halo 20.0
set spare_pitch 10.0
set spare_distance_limit 175.0

# Corners
set corners {slow fast}

# Clock tree
# The trunk leaves a root buffer at the clk pin along the south margin to the four partition clock
# pins and up the centre channel to a tap just north of the partitions, above which the top's
# registers get a leaf tree. CTS_ARGS adds the tree builder's own options.
set clock_root_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_8
# The tap and the delay in front of it stand in the first row above the partitions. The north
# strip's TopMetal1 straps start about 13 um above that row, one of them over the trunk's column,
# so a tap 20 um up was reached by a 14.7 um run on Metal4.
set tap_north_space 1.9
set cts_cluster_size 8
set clock_fanout_limit 8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Below the tap each buffer is then sized for its load, to the leaves' slew aim at the slow
# corner on estimated wires, and clusters of registers more than the spread ahead of the latest
# get delay.
set clock_size_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_aim 0.15
set clock_cluster_delay_cell sg13g2_buf_2
set clock_cluster_spread 0.3
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
set trunk_layers Metal5-TopMetal1
set clock_delay_cell sg13g2_buf_2
set tap_tolerance 0.05
set clock_balance balance_top_clock
# Partition pins are compared with the mean of all the top's registers.
set partition_lead_radius 1e6
set sram_lead_radius $partition_lead_radius

# Repair after the tree
set setup_margin 0.0
set hold_margin 0.03
set sram_hold_uncertainty 0.12
# Repair on extracted wires reads the nominal extraction, and the sign-off's slow corner sees
# about 1.12 times its capacitance. A capacitance margin of 20% keeps every net within 90% of the
# 70% limit there.
set routed_cap_margin 20
# The top's tree is laid again on extracted wires at the ECO stage, where the estimates of the
# earlier stages leave its registers about 0.4 ns early against the partitions' registers.
set extracted_balance rebalance_top_clock

# Routing
# Clock nets above the leaves keep to the trunk layers. Diodes beside the partitions stand in
# for the antenna values that the partition's abstract lacks.
set route_clock_layers $trunk_layers
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 10
set congestion_iterations 50
# Overflow at global route over the adjusted capacity is accepted in at most this share of the
# gcells (7.2 um, 15 Metal2 tracks), where every such gcell still has free tracks.
set gcell_size 7.2
set overflow_limit 3.0
set port_diodes 0
set partition_diodes 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
