# Clock trunks on their own layers
# Under set_routing_layers -clock alone, laypnr put the trunks' vertical runs on Metal4, so each
# trunk net gets the layer range itself. Ways into the buffer pins may still leave it.
set_net_routing -layers $::trunk_layers [get_nets [trunk_names]]

# Nets behind new buffers take over the range of the net they were split from. The links
# between the delay buffers in front of a tap are no trunks: they get the signal range again.
set delay_nets [get_nets -quiet clk_delay_*]
if {[llength $delay_nets] > 0} {
  set_net_routing -reset $delay_nets
}
