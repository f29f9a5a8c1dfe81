# Synthesis of a level whose hardened blocks have no views yet: as synth.tcl,
# with each module of SYNTH_BLACKBOXES read from its RTL for its ports alone
# and kept as an instance without a body.

rename read_rtl read_rtl_sources
proc read_rtl {args} {
  set boxes {}
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
  read_rtl_sources {*}$boxes {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
