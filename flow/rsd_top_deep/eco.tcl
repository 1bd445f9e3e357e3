# Final stage of rsd_top_deep on its routed database

source flow/lib/eco.tcl
