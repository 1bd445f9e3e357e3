# Clock trunks on their own layers
# Under set_routing_layers -clock alone, laypnr put the trunks' vertical runs on Metal4, so each
# trunk net gets the layer range itself. Ways into the buffer pins may still leave it.
set_net_routing -layers $::trunk_layers [get_nets [trunk_names]]
