# Metal-only change on a routed database: spare gates wired in, only the changed nets routed

# A net of the frozen database, checked against the cell that drives it, so that a table written
# for one database cannot be applied to another. An empty master takes a register output or a
# port by name alone.
proc eco_net {name {master ""}} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "Eco: no net $name"
  }
  if {$master ne ""} {
    set drivers [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
    }]
    if {$drivers ne [list $master]} {
      error "Eco: net $name is driven by {$drivers}, not $master"
    }
  }
  return $net
}

# Output pin of a single-output cell
proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "Eco: [$inst getName] has no output"
}

# A spare gate takes a new function. The spare must be the cell that the table names, unused
# (every input on a tie net, the output open), and it keeps its place and size. Its inputs go to
# the given nets, its output to a new net, and the loads of the net named by takes, if any, move
# to the new net, except the inputs of the change's own gates. The nets that gain or lose a pin
# are noted for routing.
proc eco_gate {spare master inputs output {takes ""}} {
  set block [ord::get_db_block]
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "Eco: no spare $spare of $master"
  }
  set out [eco_output $inst]
  $inst setDoNotTouch 0
  if {[$out getNet] ne "NULL"} {
    error "Eco: $spare is in use, its output drives [[$out getNet] getName]"
  }
  foreach {pin net_name} $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [tie_value $old] eq ""} {
      error "Eco: input $pin of $spare is not on a tie net"
    }
    eco_touch $old
    set net [eco_net $net_name]
    eco_connect $iterm $net
    eco_touch $net
  }
  set new [odb::dbNet_create $block $output]
  eco_connect $out $new
  eco_touch $new
  if {$takes ne ""} {
    set from [eco_net $takes]
    foreach iterm [$from getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && [[$iterm getInst] getName] ni $::eco_cells} {
        eco_connect $iterm $new
      }
    }
    eco_touch $from
  }
  $inst setDoNotTouch 1
  lappend ::eco_cells $spare
  puts "Eco: $spare ($master) drives $output[expr {$takes ne "" ? " in place of $takes" : ""}]"
}

# A pin of a cell in the design moves to another net
proc eco_move_pin {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "Eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  eco_touch [$iterm getNet]
  set net [eco_net $net_name]
  eco_connect $iterm $net
  eco_touch $net
  puts "Eco: $inst_name/$pin moves to $net_name"
}

# A pin leaves its net for another. The flow holds tie nets, port nets and some cells from
# repair with dont_touch, which also bars a change of connection, so the marks are lifted for the
# change and put back.
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_nets $net] < 0} {
    lappend ::eco_nets $net
  }
}

# Cells whose output the change leaves without a load. They stay in place, open.
proc eco_freed_cells {} {
  set freed {}
  foreach net $::eco_nets {
    if {[$net isSpecial] || [llength [$net getITerms]] == 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
      lappend freed [$driver getName]
    }
  }
  return $freed
}

# Layers of the held set on which a net has wire or vias
proc eco_wire_layers {net held} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? "" : [[$via getTopLayer] getName]}]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $held && $layer ni $found} {
      lappend found $layer
    }
  }
  return $found
}

# Only the nets whose pins changed are routed. A net of the base keeps its wire, which the router
# extends to a pin that joined it and cuts back from a pin that left it. New nets, and nets of the
# base with no wire on the held layers, are kept to the given layers below them, so that no wire
# is added there. A net with wire on the held layers keeps its own range, so that its run there
# stays as it was: net778 at the top lost a Metal5 via when it was routed anew, and so did a long
# tie net of the partition when it was held to the lower layers. Every
# other net keeps its wire too: the router loads it as it stands and may only move it to make
# way, which the frozen check and the net count of the report then show.
proc eco_route {layers held drc_report} {
  set nets {}
  set kept {}
  foreach net $::eco_nets {
    if {[$net isSpecial]} {
      continue
    }
    lappend nets $net
    if {[llength [eco_wire_layers $net $held]] == 0} {
      lappend kept $net
    }
  }
  set_net_routing -layers $layers [get_nets [lmap net $kept {string map {\\ {}} [$net getName]}]]
  global_route -end_incremental
  detailed_route -bridge_antennas -output_drc $drc_report -verbose 1
  set ::eco_routed $nets
  return [llength $nets]
}
