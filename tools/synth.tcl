# Synthesis of one Bankura-RSD level at the slow corner: gatesyn tools/synth.tcl LEVEL [key=value ..]

set root [file dirname [file dirname [file normalize [info script]]]]
set level [lindex $argv 0]
if {$level ni {rsd_part rsd_top rsd_part_deep rsd_top_deep}} {
  error "usage: gatesyn tools/synth.tcl rsd_part|rsd_top|rsd_part_deep|rsd_top_deep \[out=DIR\] \[setup=DIR\] \[design=JSON\] \[source_root=DIR\] \[sdc=FILE\] \[threads=N\] \[parameter=NAME=VALUE\] \[part_lib=FILE\]"
}

# Options
set options [dict create \
  out $root/build/$level \
  setup $root/build/setup \
  design [expr {$level eq "rsd_top" ? "$root/design.json" : "$root/designs/$level.json"}] \
  sdc $root/constraints/[string map {_deep {}} $level].func.sdc \
  source_root $root \
  threads 4]
set parameters {}
set part_lib ""
foreach word [lrange $argv 1 end] {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "not a key=value word: $word"
  }
  switch -- $key {
    parameter { lappend parameters -parameter $value }
    part_lib { set part_lib [file normalize $value] }
    out - setup - design - sdc - source_root { dict set options $key [file normalize $value] }
    threads { dict set options threads $value }
    default { error "unknown key: $key" }
  }
}
set out [dict get $options out]
set setup [dict get $options setup]
set threads [dict get $options threads]
file mkdir $out

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# Libraries, standard cells first and macros last
set libraries [list $setup/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $setup/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                    $setup/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
if {$part_lib ne ""} {
  lappend libraries $part_lib
}
foreach library $libraries {
  if {![file exists $library]} {
    error "missing $library (run the set-up first)"
  }
  read_liberty $library
}

# Layout view
read_lef $setup/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
flow_source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The platform's barred cells. sg13g2_slgcp_1 stays where the clock gate wrapper places it, and no
# other is made, because synthesis infers no clock gates here.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}

# Registers as written
# The sign-off's RTL check pairs registers by name and cannot follow merged or inverted ones.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Buffer trees
# Trees with time to spare are handed to placement, which removes synthesis buffers when it is
# timing driven (the flow's GPL_TIMING_DRIVEN, default 1) or told to (REMOVE_ABC_BUFFERS).
set timing_driven [expr {[info exists env(GPL_TIMING_DRIVEN)] ? $env(GPL_TIMING_DRIVEN) : 1}]
set remove_buffers [expr {[info exists env(REMOVE_ABC_BUFFERS)] ? $env(REMOVE_ABC_BUFFERS) : 0}]
if {!$timing_driven && !$remove_buffers} {
  set_layout_estimate -figures {hand_over 0}
}

# Sources
set design_file [open [dict get $options design]]
set design_text [read $design_file]
close $design_file
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list]} {
  error "no file list in [dict get $options design]"
}
set sources [lmap path [regexp -all -inline {"[^"]+"} $file_list] {
  file join [dict get $options source_root] [string trim $path {"}]
}]
# The design's own defines, not the bench's
set defines {}
if {[regexp {"defines"\s*:\s*\[([^\]]*)\]} [regsub {"bench"\s*:\s*\{[^{}]*\}} $design_text {}] -> define_list]} {
  foreach name [regexp -all -inline {"[^"]+"} $define_list] {
    lappend defines -define [string trim $name {"}]
  }
}
set top_level [expr {$level in {rsd_top rsd_top_deep}}]
set boxes {}
if {$top_level} {
  set boxes [list -blackbox [expr {$level eq "rsd_top" ? "rsd_part" : "rsd_part_deep"}]]
}
read_rtl -top $level {*}$parameters {*}$defines {*}$boxes $sources
set_reset_inputs [expr {$top_level ? {rst_n presetn} : {rst_n}}]

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Instantiated clock gates
# An instantiated gate stays without this, but one whose enable is constant would be removed.
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {![string match {*$_*} [get_full_name $cell]] && [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend gates $cell
  }
}
puts "clock gates held as placed: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/synth_stages

# Results
report_results
report_estimate -path_count 4
report_checks -path_count 10 -format end
report_checks
write_netlist $out/synth.v

# Cell counts
set usage [dict create]
set totals [dict create cells 0 buffers 0 ties 0 flops 0 gates 0 macros 0 area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  dict incr usage $name
  dict incr totals cells
  dict set totals area [expr {[dict get $totals area] + $area}]
  if {[get_property $cell is_macro]} {
    dict incr totals macros
    dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
  } elseif {[get_property $cell is_buffer]} {
    dict incr totals buffers
  } elseif {$name in {sg13g2_tiehi sg13g2_tielo}} {
    dict incr totals ties
  } elseif {[string match *gcp* $name]} {
    dict incr totals gates
  }
}
foreach register [all_registers -cells] {
  if {![get_property $register is_macro] && ![string match *gcp* [get_property $register ref_name]]} {
    dict incr totals flops
  }
}
set counts [open $out/synth.counts w]
puts $counts "# $level at the slow corner [join $parameters { }]"
puts $counts [format "%-36s %8s %12s" cell count area_um2]
foreach name [lsort [dict keys $usage]] {
  set cell_area 0.0
  set library_cell [get_lib_cells -quiet */$name]
  if {[llength $library_cell]} {
    set cell_area [get_property [lindex $library_cell 0] area]
  }
  puts $counts [format "%-36s %8d %12.1f" $name [dict get $usage $name] [expr {[dict get $usage $name] * $cell_area}]]
}
puts $counts ""
set cells [dict get $totals cells]
puts $counts "cells        $cells"
puts $counts "logic_cells  [expr {$cells - [dict get $totals buffers] - [dict get $totals ties]}]"
foreach {label key} {buffers buffers ties ties flip_flops flops clock_gates gates macros macros} {
  puts $counts [format "%-12s %d" $label [dict get $totals $key]]
}
puts $counts [format "area_um2     %.1f" [dict get $totals area]]
puts $counts [format "macro_um2    %.1f" [dict get $totals macro_area]]
puts $counts [format "setup_slack  %.3f (ideal clocks, wires by fan-out)" [worst_slack -max]]
close $counts
