# Layout settings of the deep-ring top rsd_top_deep, on top of those of rsd_top

source flow/rsd_top/setup.tcl

set design rsd_top_deep
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/rsd_top_deep"}]
set part_dir [expr {[info exists ::env(PART_RESULTS_DIR)] ? $::env(PART_RESULTS_DIR) : "build/rsd_part_deep"}]
set netlist $results_dir/synth.v

# Libraries and views
# The partition is rsd_part_deep, as its abstract LEF and the timing views of its final database.
set macro_lefs [list \
  $platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $part_dir/rsd_part_deep.lef]
set slow_libs [list \
  $setup_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $part_dir/models/rsd_part_deep_slow.lib]
set typ_libs [list \
  $setup_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $part_dir/models/rsd_part_deep_typ.lib]
set fast_libs [list \
  $setup_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $part_dir/models/rsd_part_deep_fast.lib]
set macro_gds [list $part_dir/final.gds]

# Floorplan
# The wrapper puts every instance under u_top, the partitions among them.
set partition_master rsd_part_deep
set partition_pattern {u_top.u_part[0-9]*}

# The derivative's own outline limit, below its locked goal of 13,350,000 um2. Four partitions of
# 866.88 x 3,182.76 um with rsd_top's channels, margins and north strip make 3,636.96 x
# 3,545.64 um (12,895,351 um2), 2.6% wider than tall.
set outline_limit 13150000.0

# Spare cells
# The north strip is 322.56 um wider than rsd_top's. With rsd_top's 24 clusters its farthest
# point lay 176.4 um from a cluster centre, against the limit of 175 um, and 176.0 um with 26.
# 28 bring it to 159 um.
set spare_clusters 28

# Clock tree
# The north strip's tree reaches 1.8 mm west and east of the tap. With rsd_top's spread of 0.3 ns
# the top's registers ended 0.60 ns apart on extracted wires (trigger unit earliest, read-ahead
# FIFO latest), so the clusters are held to the partition's 0.15 ns.
set clock_cluster_spread 0.15
