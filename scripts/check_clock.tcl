# Clock insertion delay and skew of a final layout at the slow corner, with the SRAM or partition
# clock pins' lead beside it (DESIGN_NAME, CHECK_SETTINGS, CHECK_DIR)

source $::env(CHECK_SETTINGS)
source flow/lib/common.tcl
source flow/lib/clock.tcl
source scripts/load_layout.tcl
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $results_dir}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$check_dir/final.def"}]
set insertion_limit 5.1
set skew_limit 0.7
load_layout $def_file slow
read_timing 1
set_propagated_clock [all_clocks]
if {[file exists $check_dir/final.spef] && ![info exists ::env(CHECK_DEF)]} {
  read_spef $check_dir/final.spef
} else {
  estimate_parasitics -placement
}

# Registers of this level, and the registers inside each partition, which the top reaches at
# the partition pin's arrival plus the partition's insertion delay
set registers {}
set macros {}
foreach row [clock_sink_arrivals clk slow] {
  if {[lindex $row 5]} {
    lappend macros $row
  } else {
    lappend registers $row
  }
}
if {[llength $registers] == 0} {
  puts "clock: $::env(DESIGN_NAME) no register has a clock arrival, FAIL"
  exit 1
}
set latencies [lmap row $registers {lindex $row 4}]
# The partitions are the macros of the level's partition master (rsd_part or rsd_part_deep)
set partitions {}
foreach row $macros {
  if {[info exists partition_master] && [[[[ord::get_db_block] findInst [lindex $row 0]] getMaster] getName] eq $partition_master} {
    lappend partitions $row
  }
}
if {[llength $partitions] > 0} {
  set inside [partition_insertion [lindex $slow_libs end]]
  foreach row $partitions {
    lappend latencies [expr {[lindex $row 4] + $inside}]
  }
}
set insertion [tcl::mathfunc::max {*}$latencies]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
set mean [expr {[tcl::mathop::+ {*}[lmap row $registers {lindex $row 4}]] / [llength $registers]}]

# Lead of each SRAM or partition pin on the mean of its level's registers nearby
set leads {}
foreach row $macros {
  lassign $row name x y early late
  set near {}
  foreach register $registers {
    if {hypot([lindex $register 1] - $x, [lindex $register 2] - $y) < $sram_lead_radius} {
      lappend near [lindex $register 4]
    }
  }
  if {[llength $near] == 0} {
    set near [lmap register $registers {lindex $register 4}]
  }
  lappend leads [format %.2f [expr {[tcl::mathop::+ {*}$near] / [llength $near] - $late}]]
}
set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "clock: %s insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over %d registers%s, mean %.3f ns, macro pins lead by %s ns, %s" \
  $::env(DESIGN_NAME) $insertion $insertion_limit $skew $skew_limit [llength $registers] \
  [expr {[llength $partitions] ? " and [llength $partitions] partitions" : ""}] $mean \
  [expr {[llength $leads] ? [join [lsort -real $leads] {, }] : "none"}] $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
