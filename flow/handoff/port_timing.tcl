# Worst slacks and the slack of every port of one level and mode at each corner loaded (CORNERS),
# read with one SDC (TIMING_SDC)

source flow/handoff/session.tcl
set level $::env(LEVEL)
set corners $::env(CORNERS)
if {[info exists ::env(MODEL_LIBRARY)]} {
  load_model $level $corners $::env(MODEL_LIBRARY) $::env(MODEL_WRAPPER)
} else {
  load_level $level $corners $::env(PART_DIR) $::env(TOP_DIR)
}

# The project's own SDC needs the tree flag and the propagated clocks, which the package's carries.
set own_sdc [expr {[info exists ::env(OWN_SDC)] && $::env(OWN_SDC)}]
set ::clock_tree_built $own_sdc
puts "port timing: reading $::env(TIMING_SDC)"
read_sdc $::env(TIMING_SDC)
if {$own_sdc} {
  set_propagated_clock [all_clocks]
}
puts "port timing: read"

# Clock arrivals at the reference pins of the budgets, rising edge, late and early
if {[info exists ::env(REFERENCE_REPORT)]} {
  set channel [open $::env(REFERENCE_REPORT) w]
  foreach pin $::env(REFERENCE_PINS) {
    set found [get_pins $pin]
    puts $channel [format "%s %.6f %.6f" $pin [get_property $found arrival_max_rise] [get_property $found arrival_min_rise]]
  }
  close $channel
}

# An input that drives nothing ends no path, though the check lists it among the endpoints.
puts "port timing: unconstrained endpoints"
check_setup -verbose -unconstrained_endpoints
puts "port timing: checked"
foreach port [all_inputs] {
  if {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    puts "port timing: unloaded input [get_full_name $port]"
  }
}

proc path_slack {corner delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

set channel [open $::env(TIMING_REPORT) w]
foreach corner $corners {
  puts $channel [format "%s worst setup %.4f" $corner [worst_slack -max -corner $corner]]
  puts $channel [format "%s worst hold %.4f" $corner [worst_slack -min -corner $corner]]
  foreach port [all_inputs] {
    puts $channel [format "%s input %s setup %s hold %s" $corner [get_full_name $port] \
      [path_slack $corner max -from $port] [path_slack $corner min -from $port]]
  }
  foreach port [all_outputs] {
    puts $channel [format "%s output %s setup %s hold %s" $corner [get_full_name $port] \
      [path_slack $corner max -to $port] [path_slack $corner min -to $port]]
  }
}
close $channel
puts "port timing: written"
