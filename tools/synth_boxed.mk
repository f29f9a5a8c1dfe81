# Synthesis with black boxes, driven by the SYNTH_* variables of synth.tcl and
# SYNTH_BLACKBOXES (module names).
SYNTHESIZE_BOXED = gatesyn $(TOOLS_DIR)synth_boxed.tcl
