# Pin rows along the die edges

# Bits of a port in ascending order, or the port itself if it is a scalar
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc group_bits {ports} {
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  return $names
}

# Places the pins one pitch apart from start along an edge and returns the next free place.
# Horizontal edges take vertical Metal2 pins, vertical edges horizontal Metal3 pins.
proc place_pin_row {names edge start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set depth [expr {[lindex $::pin_size(Metal2) 1] / 2}]
  set position $start
  foreach name $names {
    switch $edge {
      bottom {set layer Metal2; set location [list $position $depth]}
      top    {set layer Metal2; set location [list $position [expr {$height - $depth}]]}
      left   {set layer Metal3; set location [list $depth $position]}
      right  {set layer Metal3; set location [list [expr {$width - $depth}] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $::pin_size($layer) \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}
