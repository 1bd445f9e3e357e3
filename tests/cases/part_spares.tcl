# Partition settings with two spare clusters, for the small spare case
source flow/rsd_part/setup.tcl
set spare_clusters 2
