# Timing of a level's final netlist in one mode, rsd_top flat with the four partitions as their final netlists

set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "rsd_top"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set top_dir [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/rsd_top"}]
set part_dir [expr {[info exists ::env(FLAT_PART_DIR)] ? $::env(FLAT_PART_DIR) : "build/rsd_part"}]
set setup_dir [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : "build/setup"}]
# Both products' levels share their constraints
set is_top [string match rsd_top* $level]
set part_module [string map {rsd_top rsd_part} $level]
set constraints [expr {$is_top ? "rsd_top" : "rsd_part"}]
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$constraints.$mode.sdc"}]
set report_file [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : ""}]

# Libraries
set corners {slow fast}
set libraries(slow) {
  sg13g2_stdcell_slow_1p08V_125C.lib
  RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
  RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}
set libraries(fast) {
  sg13g2_stdcell_fast_1p32V_m40C.lib
  RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
  RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}
define_corners {*}$corners
foreach corner $corners {
  foreach library $libraries($corner) {
    read_liberty -corner $corner $setup_dir/lib/$library
  }
}

# Netlists
# The partition module is read once and linked under all four instances.
read_verilog $part_dir/final.v
if {$is_top} {
  read_verilog $top_dir/final.v
}
link_design $level
set partitions {}
if {$is_top} {
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == $part_module" *] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    puts "flat timing: $level $mode, [llength $partitions] instances of $part_module in $top_dir/final.v, FAIL"
    exit 1
  }
}

# Parasitics
read_spef [expr {$is_top ? "$top_dir/final.spef" : "$part_dir/final.spef"}]
foreach partition $partitions {
  read_spef -path $partition $part_dir/final.spef
}

# Constraints
# The port budgets count from the propagated clock, as in sign-off once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Reports
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  close $channel
}
# Path reports go to the report file where one is named, and to the log otherwise
proc report {text} {
  if {$::report_file eq ""} {
    puts $text
    return
  }
  set channel [open $::report_file a]
  puts $channel $text
  close $channel
}

proc report_paths {args} {
  with_output_to_variable text {
    report_checks {*}$args
  }
  report $text
}

set boundary_pins {}
foreach partition $partitions {
  lappend boundary_pins {*}[get_pins $partition/*]
}

set figures {}
set worst Inf
foreach corner $corners {
  foreach {side delay} {setup max hold min} {
    set wns [worst_slack -$delay -corner $corner]
    set tns [total_negative_slack -$delay -corner $corner]
    set line [format "%s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $side $wns $tns]
    puts $line
    report $line
    lappend figures [format "%s %s %.3f" $corner $side $wns]
    set worst [expr {min($worst, $wns)}]

    report "Worst $side paths, $corner corner"
    report_paths -path_delay $delay -corner $corner -group_path_count 5 -format end
    report_paths -path_delay $delay -corner $corner -fields {net fanout} -digits 3
    if {[llength $boundary_pins]} {
      report "Worst $side paths across partition boundaries, $corner corner"
      report_paths -path_delay $delay -corner $corner -through $boundary_pins -group_path_count 5 \
        -format end
    }
  }
}

set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "flat timing: %s %s, worst slack %.3f ns (%s), %s" $level $mode $worst [join $figures ", "] $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
