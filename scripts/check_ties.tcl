# Tie nets of a final layout at the slow corner: pins per tie cell, the worst transition at a
# tied pin, the worst net capacitance against the Liberty limit of the tie output, and the
# longest net (half perimeter of its pins). Each tie net must reach only the tie cell and cell
# inputs, so no buffer or inverter that timing repair hung on it (DESIGN_NAME, CHECK_SETTINGS,
# CHECK_DIR or CHECK_DEF, CHECK_REPORT). Limits: transition 0.75 ns (the specification's),
# capacitance 70% of the Liberty limit, fanout 8 (the kit's).

source $::env(CHECK_SETTINGS)
source scripts/load_layout.tcl
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $results_dir}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$check_dir/final.def"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
set slew_limit 0.75
set cap_share 0.70
set fanout_limit 8
set tie_masters {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set level $::env(DESIGN_NAME)

proc fail {message} {
  puts "ties: $::level $message, FAIL"
  exit 1
}

load_layout $def_file slow
if {[file exists $check_dir/final.spef] && ![info exists ::env(CHECK_DEF)]} {
  read_spef $check_dir/final.spef
  set parasitics "final SPEF"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Capacitance limit of each tie output: its Liberty pin's own, or else the library's default
set lib_file [lindex $slow_libs 0]
set handle [open $lib_file]
set lib_text [read $handle]
close $handle
set cap_limit {}
foreach {master pin} $tie_masters {
  set start [string first "cell ($master)" $lib_text]
  if {$start < 0} {
    fail "has no cell $master in $lib_file"
  }
  set end [string first "cell (" $lib_text [expr {$start + 1}]]
  set cell_text [string range $lib_text $start [expr {$end < 0 ? "end" : $end - 1}]]
  if {[regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $cell_text -> limit]} {
  } elseif {[regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $lib_text -> limit]} {
  } else {
    fail "finds no capacitance limit for $master in $lib_file"
  }
  dict set cap_limit $master $limit
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows {}
set pins_total 0
set worst_slew {0.0 none}
set worst_cap {0.0 none 1.0}
set worst_length {0.0 none}
set worst_fanout {0 none}
set foreign {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_masters $master]} {
    continue
  }
  set net [[$inst findITerm [dict get $tie_masters $master]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
    if {[$iterm getInst] eq $inst} {
      continue
    }
    # A spare's buffer or inverter is tied on purpose
    set load_master [[$iterm getInst] getMaster]
    if {([string match sg13g2_buf* [$load_master getName]] || [string match sg13g2_inv* [$load_master getName]] \
          || [string match sg13g2_dly* [$load_master getName]]) && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend foreign "$name drives [[$iterm getInst] getName] ([$load_master getName])"
    }
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set fanout [expr {[llength $loads] + [llength [$net getBTerms]]}]
  set length [expr {[llength $xs] ? (([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
    + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units) : 0.0}]
  set slew 0.0
  foreach load $loads {
    set pin [get_pins $load]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  sta::redirect_string_begin
  report_net -digits 5 $name
  set net_text [sta::redirect_string_end]
  # The report gives a range where the pins' rise and fall capacitances differ; the larger counts.
  if {![regexp -line {^\s*Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?\s*$} $net_text -> cap cap_high]} {
    fail "finds no total capacitance in the timer's report of $name"
  }
  if {$cap_high ne ""} {
    set cap [expr {max($cap, $cap_high)}]
  }
  set share [expr {$cap / [dict get $cap_limit $master]}]
  incr pins_total [llength $loads]
  lappend rows [list $name $master $fanout $slew $cap $share $length]
  if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $name] }
  if {$share > [lindex $worst_cap 2] || [lindex $worst_cap 1] eq "none"} { set worst_cap [list $cap $name $share] }
  if {$length > [lindex $worst_length 0]} { set worst_length [list $length $name] }
  if {$fanout > [lindex $worst_fanout 0]} { set worst_fanout [list $fanout $name] }
}
if {[llength $rows] == 0} {
  fail "has no tie cell that drives a net"
}

if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  puts $out "# Tie nets of $level at the slow corner ($parasitics): net, tie cell, pins, worst transition (ns), capacitance (pF), share of the Liberty limit, half perimeter (um)"
  foreach row [lsort -real -decreasing -index 3 $rows] {
    puts $out [format "%s %s %d %.4f %.5f %.3f %.1f" {*}$row]
  }
  foreach line $foreign {
    puts $out "# not a cell input: $line"
  }
  close $out
}

set tie_cells [llength $rows]
set verdict [expr {[lindex $worst_slew 0] <= $slew_limit && [lindex $worst_cap 2] <= $cap_share \
  && [lindex $worst_fanout 0] <= $fanout_limit && [llength $foreign] == 0 ? "PASS" : "FAIL"}]
puts [format "ties: %s %d tie cells for %d pins (%.1f a cell, at most %d, limit %d), worst transition %.3f ns (limit %.2f), worst capacitance %.4f pF (%.0f%% of the Liberty limit, limit %.0f%%), longest net %.1f um, %d buffers or inverters on tie nets, %s" \
  $level $tie_cells $pins_total [expr {double($pins_total) / $tie_cells}] [lindex $worst_fanout 0] $fanout_limit \
  [lindex $worst_slew 0] $slew_limit [lindex $worst_cap 0] [expr {100.0 * [lindex $worst_cap 2]}] [expr {100.0 * $cap_share}] \
  [lindex $worst_length 0] [llength $foreign] $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
