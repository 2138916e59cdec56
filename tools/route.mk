# Hooks of the routing stage (flow/route.tcl), which hold laypnr's own per-net layer command
ROUTE_HOOKS := tools/route_hooks.tcl
