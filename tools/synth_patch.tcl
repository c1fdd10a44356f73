# A gate-level patch is mapped for area, since its cells count against the ECO's ceiling; otherwise it is
# synthesized as the levels are.
rename synthesize synthesize_balanced
proc synthesize {args} {
  synthesize_balanced -goal area -effort high {*}$args
}
source tools/synth.tcl
