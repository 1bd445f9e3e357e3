# Partition settings with signal routing on TopMetal2, which the partition must not use
source flow/rsd_part/setup.tcl
set signal_layers Metal2-TopMetal2
