# ECO stage of rsd_part on its routed database

source flow/lib/eco.tcl
