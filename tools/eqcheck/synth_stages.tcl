# ============================================================================
# synth_stages.tcl : synthesis script rerun with its inner stages
# ============================================================================

# The stages guide the checker and leave the netlist as it was, which the
# make rule confirms by comparing it with the flow's netlist.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}

source tools/synth.tcl
