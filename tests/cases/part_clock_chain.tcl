# Partition settings with a constraint file of the clock alone, for the small clock case
source flow/rsd_part/setup.tcl
set sdc_file tests/cases/clock_only.sdc
