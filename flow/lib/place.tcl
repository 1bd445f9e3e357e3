# Placement of either level: global placement, scan stitching, repair and legalization

source flow/$::env(DESIGN_NAME)/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
load_stage grid
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# Every switching port gets a buffer of its own, so that no port meets logic directly.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set port_load_pattern {_(buf|inv|dlygate|antenna)}
set buffered_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[$bterm getName] ni $test_ports && [llength [lsearch -all -inline -not -regexp $masters $port_load_pattern]] == 0} {
    lappend buffered_inputs [$bterm getName]
  }
}

# Global placement
global_placement -density $place_density {*}[expr {$place_timing_driven ? "-timing_driven" : ""}]

# Spare cells
# The clusters go in ahead of the scan stitch, and the spare flop has no scan twin, so no chain
# takes it. Their inputs join the tie sharing below.
place_spares

# Scan chains
# A first stitch by location. The clock stage stitches them again in tree order and writes the
# chain list that the later stages keep.
set rows {}
foreach {domain chains} [concat {*}$scan_chains] {
  lappend rows {*}[stitch_domain $domain $chains]
}
write_scan_chains $rows $results_dir/place_chains.txt

# Repair and legalization
# Registers without a reset have their reset pin tied high. The buffers that synthesis put on
# the tie nets are taken off, and the tie cells are shared by groups of nearby pins, at most the
# fanout limit a cell.
settle_tie_nets 1
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Bare input ports
# Timing-driven placement takes out synthesis buffers and can take a port's buffer with them, and
# setup repair then hangs logic on the port, as it did on evt_ready of revision B's top. Each
# switching input that had a buffer gets one again, unless only buffers, inverters, delay cells or
# diodes meet it.
foreach name $buffered_inputs {
  set bterm [$block findBTerm $name]
  set iterms [[$bterm getNet] getITerms]
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all -inline -not -regexp $masters $port_load_pattern]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set port_name [string map {[ _ ] _} $name]
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [lmap iterm $iterms {pin_name $iterm}]] \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name port_buffer_$port_name -net_name port_net_$port_name
  puts "Place: input $name bare after repair, buffered again"
}
settle_tie_nets
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
file mkdir $results_dir/reports
report_placement_summary $results_dir/reports/place.rpt

save_stage place
