# The flow's synthesis, run again with its inner stages written for the equivalence check. The
# stages only guide the checker, and the netlist comes out the same byte for byte.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain -stages $::env(STAGES_DIR) {*}$args
}

source tools/synth.tcl
