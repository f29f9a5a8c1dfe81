# Tools that run the steps of the flow. Other make files name only these variables.

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Synthesis, driven by SYNTH_* variables in its environment.
SYNTHESIZE = gatesyn $(TOOLS_DIR)synth.tcl

# Place and route: the stock flow's OpenROAD is replaced by this executable.
PNR_EXE = /usr/local/bin/laypnr

# Equivalence of a netlist against the RTL.
# $(call EQUIV_CHECK,top,rtl files,netlist,stages folder,work folder,parameters)
EQUIV_CHECK = $(TOOLS_DIR)equiv.sh $(1) '$(2)' $(3) $(4) $(5) '$(6)'

# The place-and-route tool's own settings for the top's stages, beyond
# OpenROAD's commands; the stages source the file when the name is not empty.
export PNR_TOP_SETTINGS = $(TOOLS_DIR)pnr_top_settings.tcl
