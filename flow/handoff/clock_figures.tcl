# Clock arrivals of a flat top (LEVEL) at one corner (CORNER) with the package's functional SDC and
# that corner's parasitics, written to CLOCK_FIGURES

source flow/handoff/session.tcl
set corner $::env(CORNER)
load_level $::env(LEVEL) [list $corner] $::env(PART_DIR) $::env(TOP_DIR)
read_sdc $::env(TIMING_SDC)

# Register and SRAM clock pins by group, clock gates left out
proc group_of {pin} {
  set instance [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $instance] name]
  if {[string match sg13g2_*lgcp* $master]} {
    return ""
  }
  if {[string match RM_IHPSG13_* $master]} {
    return sram
  }
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return partition
    }
  }
  return top
}

set channel [open $::env(CLOCK_FIGURES) w]
foreach clock {clk pclk} {
  set sums {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set group [group_of $pin]
    if {$group eq ""} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach key [list $group all] {
      if {$key eq "all" && $group eq "sram"} {
        continue
      }
      dict lappend sums $key [list $early $late]
    }
  }
  dict for {group pairs} $sums {
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
    set mean_late [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / [llength $pairs]}]
    set mean_mid [expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]] / [llength $pairs]}]
    puts $channel [format "%s %s %s registers %d earliest %.3f latest %.3f mean_late %.3f mean_midway %.3f" \
      $corner $clock $group [llength $pairs] $earliest $latest $mean_late $mean_mid]
  }
}

# The partition clock pins, at the input of each partition's root buffer
foreach partition $partitions {
  set pin [get_pins $partition/clk_root_buf/A]
  puts $channel [format "%s clk pin %s early %.3f late %.3f" $corner $partition \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# The budgets' reference pins
set sdc [open $::env(TIMING_SDC)]
set references [lsort -unique [lmap {option braced bare} \
  [regexp -all -inline {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} [read $sdc]] \
  {expr {$braced ne "" ? $braced : $bare}}]]
close $sdc
foreach pin $references {
  set found [get_pins $pin]
  puts $channel [format "%s reference %s early %.3f late %.3f" $corner $pin \
    [get_property $found arrival_min_rise] [get_property $found arrival_max_rise]]
}

# Clock port loads, wire included
foreach port {clk pclk} {
  puts $channel [format "%s load %s %.4f" $corner $port \
    [get_property [get_nets -of_objects [get_ports $port]] capacitance]]
}
close $channel
