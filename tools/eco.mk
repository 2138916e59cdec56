# Hooks of the top's timing ECO stage (flow/eco.tcl), which hold laypnr's own repair and wiring commands
ECO_HOOKS := tools/eco_hooks.tcl
