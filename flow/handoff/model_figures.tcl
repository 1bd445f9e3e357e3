# Figures for the finishing of a level's timing model (FIGURES), on its netlist or on its model
# (MODEL_LIBRARY), from the clocks, derates, drivers and reset bounds of an SDC (FIGURES_SDC_SOURCE)

source flow/handoff/session.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
if {[info exists ::env(MODEL_LIBRARY)]} {
  load_model $level $corner $::env(MODEL_LIBRARY) $::env(MODEL_WRAPPER)
} else {
  load_level $level [list $corner] $::env(PART_DIR) $::env(TOP_DIR)
}

# Clocks, derates, drivers and the bounds that ignore the clock latency, with every input due at
# the clock edge
set channel [open $::env(FIGURES_SDC_SOURCE)]
set lines [split [read $channel] \n]
close $channel
set figures_sdc $::env(FIGURES).sdc
set target [open $figures_sdc w]
set clocks {}
foreach line $lines {
  if {[regexp {^\s*(create_clock|set_timing_derate|set_driving_cell)\M} $line]
      || [regexp {^\s*set_max_delay \S+ -ignore_clock_latency -from \[get_ports} $line]} {
    puts $target $line
  }
  if {[regexp {^\s*create_clock -name (\S+)} $line -> clock]} {
    lappend clocks $clock
  }
}
puts $target "set_input_delay 0 -clock [lindex $clocks 0] \[all_inputs\]"
puts $target "set_propagated_clock \[all_clocks\]"
close $target
read_sdc $figures_sdc

# With every input due at the clock edge, the arrival at the port is the driver's delay into the
# port net. It is read from the earliest path from the port for each edge.
proc driver_delay {port edge} {
  set name [get_full_name $port]
  with_output_to_variable text {
    report_checks -${edge}_from $port -path_delay min -digits 6
  }
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+[v^]\s+(\S+)\s+\(in\)} $line -> delay time found] && $found eq $name} {
      return $time
    }
  }
  if {[regexp {No paths found} $text]} {
    return none
  }
  error "no arrival at $name in the path report"
}

set channel [open $::env(FIGURES) w]
foreach port [all_inputs] {
  if {[get_full_name $port] in $clocks} {
    continue
  }
  puts $channel [format "driver %s %s %s" [get_full_name $port] [driver_delay $port rise] [driver_delay $port fall]]
}

# Slack of each bounded input, the bound less the path delay and the register's check
foreach line $lines {
  if {[regexp {^set_max_delay \S+ -ignore_clock_latency -from \[get_ports \{?([^\s\}\]]+)\}?\]} $line -> port]} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    if {$path eq ""} {
      error "$port is bounded but starts no path"
    }
    puts $channel [format "bound %s %.6f" $port [get_property $path slack]]
  }
}
close $channel
