# Routing layer hook of the routing stage, in laypnr's own command
# flow/route.tcl sources this file (ROUTE_HOOKS, set in tools/route.mk) and calls the procedure below.

# Hold the named nets to a range of layers, in both the global and the detailed router
proc route_hold_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
