# Top level tsu_top: synthesis with the partition as a hardened block,
# floorplan with power grid and pins, placement. Run from the project's root.

include flow/tsu_top/settings.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TOP_BUILD = build/top

# The partition is read from its timing view, not from its RTL.
TOP_RTL ?= $(wildcard rtl/common/*.v rtl/top/*.v)
TOP_SDC = constraints/tsu_top.sdc
TOP_NETLIST = $(TOP_BUILD)/synth/tsu_top.v
TOP_FLOORPLAN = $(TOP_BUILD)/2_floorplan.odb
TOP_PLACED = $(TOP_BUILD)/3_place.odb
TOP_LAYOUT_SCRIPTS = $(wildcard flow/scripts/top_*.tcl)

.PHONY: synth-top floorplan-top place-top check-floorplan-top early-top image-top

# SYNTHESIS
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_PORT_LIB_SLOW) flow/tsu_top/settings.mk
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_TOP=tsu_top \
	SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_PARAMS="" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(TOP_LIBS_SLOW) $(TOP_PORT_LIB_SLOW)" \
	SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PORT_LEF)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_OUT=$(TOP_BUILD)/synth \
	$(SYNTHESIZE) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	python3 scripts/check_vt_share.py --max-pct $(TOP_SLVT_MAX_PCT) $@

# FLOORPLAN, PINS AND POWER GRID
floorplan-top: $(TOP_FLOORPLAN)

$(TOP_FLOORPLAN): $(TOP_NETLIST) $(TOP_PORT_LEF) $(TOP_SDC) $(TOP_LAYOUT_SCRIPTS) flow/tsu_top/settings.mk
	$(PNR_EXE) -exit flow/scripts/top_floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1 || (tail -20 $(TOP_BUILD)/2_floorplan.log; exit 1)

# PLACEMENT
place-top: $(TOP_PLACED) image-top

$(TOP_PLACED): $(TOP_FLOORPLAN) $(TOP_LAYOUT_SCRIPTS)
	$(PNR_EXE) -exit flow/scripts/top_place.tcl > $(TOP_BUILD)/3_place.log 2>&1 || (tail -20 $(TOP_BUILD)/3_place.log; exit 1)
	python3 scripts/check_vt_share.py --max-pct $(TOP_SLVT_MAX_PCT) $(TOP_BUILD)/3_place.v

# The router draws no picture, so OpenROAD draws it from the DEF.
image-top: $(TOP_PLACED)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/top_image.tcl > $(TOP_BUILD)/image.log 2>&1 || (tail -20 $(TOP_BUILD)/image.log; exit 1)
	mkdir -p runs
	cp $(TOP_BUILD)/3_place.png runs/tsu_top_place.png

# CHECKS
check-floorplan-top: $(TOP_PLACED)
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/3_place.def --lef $(TOP_PORT_LEF) \
	  --settings flow/tsu_top/settings.mk

early-top: $(TOP_PLACED)
	signoff run signoff/tsu_top.toml --early $(TOP_BUILD)/3_place.def
