# ======================================================================
# equiv_synth.tcl : synthesis with stages for the equivalence check
# ======================================================================

# The level is built by synth.tcl as it stands. Only synthesize is
# wrapped, so that the run also writes its inner stages to the stages
# folder of its output folder. The stages do not change the netlist, which
# the make target confirms by comparing it with the synthesis netlist.
rename synthesize synthesize_without_stages

proc synthesize {args} {
  set stages [file join $::env(SYNTH_OUT) stages]
  file delete -force $stages
  synthesize_without_stages {*}$args -stages $stages
}

source [file join [file dirname [info script]] synth.tcl]
