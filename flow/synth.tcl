# ==============================================================================
# synth.tcl    Flow synthesis, pre-mapping ABC kept off arithmetic units
# ==============================================================================

# Yosys's own ABC pass at the end of its fine stage restructures adders into
# chains that the full-adder extraction then maps to ripple chains of fa and
# ha cells (a 21-bit sum took 9.1 ns at ss against 3.8 ns without it). The
# units named in CPMD_SYNTH_DIRECT_MODULES skip that pass, so their adders
# reach the extraction as Kogge-Stone trees. Every other unit keeps it.
proc synth {args} {
  yosys synth -noabc {*}$args
  if {[lsearch -exact $args fine:] < 0} {
    return
  }

  yosys select *
  foreach module $::env(CPMD_SYNTH_DIRECT_MODULES) {
    yosys select -del ${module}*
  }
  yosys abc
  yosys select -clear
  yosys opt -fast
}

source $::env(SCRIPTS_DIR)/synth.tcl
