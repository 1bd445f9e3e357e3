# Deep-ring partition floorplan: outline, two columns of 512x64 ring SRAMs, event buffer, pins

source [file dirname [info script]]/setup.tcl
source flow/lib/common.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_technology
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Scan flops
swap_scan_flops $scan_enable_port

# SRAMs by role
set ring_srams {}
set event_buffers {}
foreach inst [block_instances] {
  if {[string match $event_buffer_pattern [$inst getName]]} {
    lappend event_buffers $inst
  } elseif {[[$inst getMaster] getName] eq $ring_sram_master} {
    lappend ring_srams $inst
  }
}
if {[llength $ring_srams] != 6 || [llength $event_buffers] != 1} {
  error "Floorplan: [llength $ring_srams] ring SRAMs and [llength $event_buffers] event buffers found, 6 and 1 expected"
}

# Outline
# Seven 512x64 macros take 7 x 150,102 = 1,050,717 um2. As in rsd_part, the core is
# (SRAM + cells x (1 + layout_growth)) / 0.62, a whole number of TopMetal1 strap pitches wide, and
# never lower than a column with its south space and halo.
set sram_area 0.0
foreach inst [block_instances] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area [std_cell_area]
set final_cell_area [expr {$cell_area * (1 + $layout_growth)}]
set core_area [expr {($sram_area + $final_cell_area) / $target_utilization}]
set ring_master [[ord::get_db] findMaster $ring_sram_master]
set sram_length [microns [$ring_master getWidth]]
set sram_depth [microns [$ring_master getHeight]]
set column_height [expr {3 * $sram_length}]
set least_height [expr {$column_south_space + $column_height + $sram_halo}]
set core_height [expr {max(sqrt($core_area * $aspect_ratio), $least_height)}]
set core_width [expr {max(1, round($core_area / $core_height / $top_strap_pitch)) * $top_strap_pitch}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set core_height [expr {max($core_height, ceil($least_height / $row_height) * $row_height)}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Floorplan: SRAM %.0f um2, cells %.0f um2 with scan, %.0f um2 expected, core %.0f um2 at %.1f%%" \
  $sram_area $cell_area $final_cell_area [expr {$core_width * $core_height}] \
  [expr {100 * ($sram_area + $final_cell_area) / ($core_width * $core_height)}]]
puts [format "Floorplan: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, aspect %.2f" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height [expr {$core_height / $core_width}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_level_tracks

# Ring columns
# Turned R90 a macro's pins face east and turned R270 west, so bank 0 stands R90 on the west edge
# and bank 1 R270 on the east edge, slice s of both banks at one height.
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set column_bottom [expr {$core_bottom + [snap $column_south_space $row_height]}]
foreach inst $ring_srams {
  set name [$inst getName]
  if {![regexp $sram_bank_regexp $name -> bank] || ![regexp $sram_slice_regexp $name -> slice]} {
    error "Floorplan: no bank and slice in the SRAM name $name"
  }
  set y [expr {$column_bottom + $slice * $sram_length}]
  if {$bank == 0} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation R90 -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $sram_depth}] $y] -orientation R270 -exact
  }
  $inst setPlacementStatus FIRM
  puts "Floorplan: bank $bank slice $slice at [format %.2f $y] um, $name"
}
set column_top [expr {$column_bottom + $column_height}]
block_placement $core_left $core_bottom \
  [expr {$core_left + $sram_depth + $sram_pin_halo}] [expr {$column_top + $sram_halo}]
block_placement [expr {$core_right - $sram_depth - $sram_pin_halo}] $core_bottom \
  $core_right [expr {$column_top + $sram_halo}]

# Event buffer
# Turned R90 in the centre at the north, pins east. Its east edge lies 6 um past the VDD strap
# nearest the centre, so that strap crosses its VDD! band and no strap straddles an edge.
set event_inst [lindex $event_buffers 0]
set event_master [$event_inst getMaster]
set event_depth [microns [$event_master getHeight]]
set event_length [microns [$event_master getWidth]]
set east_edge [expr {$core_left + ($core_width + $event_depth) / 2}]
set strap [expr {round(($east_edge - 6.0 - $core_left - $top_strap_offset) / $top_strap_pitch)}]
set strap_x [expr {$core_left + $top_strap_offset + $strap * $top_strap_pitch}]
set event_x [snap [expr {$strap_x + 6.0 - $event_depth}] $site_width]
set event_y [expr {$core_top - $event_buffer_north_space - $event_length}]
place_macro -macro_name [$event_inst getName] -location [list $event_x $event_y] -orientation R90 -exact
$event_inst setPlacementStatus FIRM
puts "Floorplan: event buffer at [format "%.2f %.2f" $event_x $event_y] um, [$event_inst getName]"
block_placement [expr {$event_x - $sram_halo}] [expr {$event_y - $sram_halo}] \
  [expr {$event_x + $event_depth + $sram_pin_halo}] $core_top
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# South pins
# adc0_data and adc1_data run west to east in bit order on either side of clk at the centre.
set centre [expr {$die_width / 2}]
set adc0 [port_bits adc0_data]
set adc1 [port_bits adc1_data]
place_pin_row [list clk] bottom $centre 0
place_pin_row $adc0 bottom [expr {$centre - $north_group_gap - ([llength $adc0] - 1) * $adc_pin_pitch}] $adc_pin_pitch
place_pin_row $adc1 bottom [expr {$centre + $north_group_gap}] $adc_pin_pitch

# North pins
# The groups run east from the core's west edge, and the status group ends at the east limit of
# the north pins (north_pin_share of the width), above the status queue.
set position [expr {$core_left + $north_group_gap}]
foreach group $north_pin_groups {
  set position [place_pin_row [group_bits $group] top $position $north_pin_pitch]
  set position [expr {$position + $north_group_gap - $north_pin_pitch}]
}
set east_bits [concat {*}[lmap group $north_east_pin_groups {group_bits $group}]]
set east_gaps [expr {([llength $north_east_pin_groups] - 1) * ($north_group_gap - $north_pin_pitch)}]
set east_start [expr {floor(($north_pin_share * $die_width - $north_group_gap - $east_gaps \
  - ([llength $east_bits] - 1) * $north_pin_pitch) / $site_width) * $site_width}]
if {$position > $east_start} {
  error "Floorplan: north pins reach [format %.1f $position] um, past the east groups at [format %.1f $east_start] um"
}
set position $east_start
foreach group $north_east_pin_groups {
  set position [place_pin_row [group_bits $group] top $position $north_pin_pitch]
  set position [expr {$position + $north_group_gap - $north_pin_pitch}]
}
if {$position > $north_pin_share * $die_width} {
  error "Floorplan: north pins reach [format %.1f $position] um, past [expr {100 * $north_pin_share}]% of the width"
}

save_stage floorplan
