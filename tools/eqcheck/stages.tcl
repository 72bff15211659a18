# The flow's synthesis script, run once more with the inner stages written for
# the equivalence checker. The stages do not change the netlist.

rename synthesize flow_synthesize
proc synthesize { args } {
    flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}

source $::env(EQUIV_FLOW_SCRIPT)
