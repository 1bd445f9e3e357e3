# Hold-buffer share of the cell area of a final layout (DESIGN_NAME, CHECK_SETTINGS, CHECK_DIR)

source $::env(CHECK_SETTINGS)
source scripts/load_layout.tcl
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $results_dir}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$check_dir/final.def"}]
load_layout $def_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Repair names the cells that it adds for hold hold*. Fill, macros and partitions do not count.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set limit 2.0
if {$cell_area <= 0} {
  puts "hold buffers: $::env(DESIGN_NAME) has no cell area to measure, FAIL"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "hold buffers: %s %d cells, %.0f of %.0f um2 (%.2f%%, limit %.1f%%), %s" \
  $::env(DESIGN_NAME) $hold_cells $hold_area $cell_area $share $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
