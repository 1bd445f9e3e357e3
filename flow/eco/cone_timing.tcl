# Worst setup and hold of the paths through the nets that an ECO changed, on a level's final
# database with its extracted parasitics, for the ECO's before-and-after table (DESIGN_NAME,
# RESULTS_DIR, CONE_NETS, CONE_REPORT)

source flow/$::env(DESIGN_NAME)/setup.tcl
source flow/lib/common.tcl
read_technology $corners
read_db $results_dir/final.odb
read_timing 1
add_sram_hold_margin $sram_hold_uncertainty
read_spef $results_dir/final.spef

# The nets of the list that this database has: the ECO's own nets exist only after it, and the
# nets it left without a load are timed where they still lead somewhere.
set channel [open $::env(CONE_NETS)]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set found {}
foreach name $names {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      && ![string match tie_* $name]} {
    lappend found $net
  }
}

set channel [open $::env(CONE_REPORT) w]
puts $channel "nets timed: [llength $found] of [llength $names]"
foreach corner $corners {
  foreach kind {max min} {
    set worst ""
    set worst_net ""
    foreach net $found {
      set path [find_timing_paths -through $net -path_delay $kind -corner $corner -group_path_count 1]
      if {[llength $path] == 0} {
        continue
      }
      set slack [get_property [lindex $path 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_net [get_full_name $net]
      }
    }
    puts $channel [format "%s %s: worst slack %s ns through %s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
      [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $worst_net]
  }
}
close $channel
