# ECO stage of rsd_top on its routed database

source flow/lib/eco.tcl
