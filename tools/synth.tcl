# Synthesis of one hardened level. Inputs come from the make include in this folder:
# SYNTH_TOP, SYNTH_RTL, SYNTH_PARAMS, SYNTH_SDC, SYNTH_SDC_DIR, SYNTH_LIBS (macros last),
# SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_FIGURES, SYNTH_THREADS and SYNTH_OUT.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SLVT is held to a share of the cells by the price on leakage. At 0.2 the
# partition came out with 3% SLVT, which leaves repair room under the 25% limit.
set figures {leak_price 0.2}
if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne ""} {
  set figures $::env(SYNTH_FIGURES)
}
set_layout_estimate -figures $figures

# DESIGN RULES
# Registers keep their names and the stored polarity, so that the sign-off
# checks and the equivalence check pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set parameters {}
foreach assignment $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 5
write_netlist $out/$top.v
