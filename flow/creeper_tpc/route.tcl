# The global router was given M8 with no capacity, so that M7 stays open over the lanes. Signals and clocks end
# on M7.
set_routing_layers -signal M2-M7 -clock $::env(MIN_CLK_ROUTING_LAYER)-M7

# ITERATIONS
# The last markers of run t4 were M3 wires against the grid's M2 to M7 stack pads, which the router can't move. It
# held 19 of them from its sixth pass on, so it stops after eight and leaves them to the routing check.
set ::env(DETAILED_ROUTE_END_ITERATION) 8
