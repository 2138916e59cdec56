# Synthesis with stages for the equivalence proof

# Run the flow's own script with the inner stages written beside the netlist
# Stages guide the proof and leave the netlist byte for byte as the flow writes it.
array set equiv_setting $argv
set equiv_stages $equiv_setting(out)/stages
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::equiv_stages
}
source [file join [file dirname [info script]] synth.tcl]
