# The netlist does not change with -stages, so the stages guide the proof of the netlist that was laid out.
rename synthesize synthesize_only
proc synthesize {args} {
  synthesize_only {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
