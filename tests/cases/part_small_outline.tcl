# Partition settings with an outline limit below the case's die of 665.28 x 2,438.10 um
source flow/rsd_part/setup.tcl
set outline_limit 1500000.0
