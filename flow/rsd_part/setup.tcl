# Layout settings of the partition rsd_part

set design rsd_part
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/rsd_part"}]
set netlist $results_dir/synth.v

# Libraries and views
# The long-life set-up gives the technology LEF and the Liberty copies at the slow corner.
set setup_dir build/setup
set tech_lef $setup_dir/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
set macro_lefs [list \
  $platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set slow_libs [list \
  $setup_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $setup_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $setup_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Constraints
# The functional SDC holds the long-life derates.
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rsd_part.func.sdc"}]

# Floorplan
# The outline is sized from the synthesized area at 62% utilization of SRAM and cell area,
# about 3.5 times as tall as wide (see floorplan.tcl for the figures).
set target_utilization 0.62
set aspect_ratio 3.5
set core_margin 10.0
set site_width 0.48
set row_height 3.78
set sram_256_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_512_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_bank_regexp {bank[^0-9]*([0-9]+)}
set sram_slice_regexp {slice[^0-9]*([0-9]+)}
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
  {stat_valid stat_ready stat_mask stat_overrun stat_len stat_event}
  {frag_valid frag_ready frag_data frag_last}
  {cfg_req cfg_write cfg_addr cfg_wdata cfg_rdata cfg_ack}
  {scan_en test_mode scan_in scan_out}
  {rst_n}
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
set scan_chains {
  {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}}
}
set scan_strip_height 30.0
set scan_sync_first_stage {*stage1*}

# Placement
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set place_density 0.70
set place_timing_driven 1
set repair_slew_margin 10
set repair_cap_margin 10
set report_path_count 10

# Routing
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.7}
