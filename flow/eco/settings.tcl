# Settings of the metal-only ECOs of both levels

# The nets that an ECO changes are routed below the trunk and strap layers, so that the wiring on
# Metal5 and above of the release it starts from stays as it is.
set eco_route_layers Metal2-Metal4
set eco_held_layers {Metal5 TopMetal1 TopMetal2}
