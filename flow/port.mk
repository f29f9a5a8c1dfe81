# Partition tsu_port: synthesis through placement, with its own checks.

PORT_TOP = tsu_port
PORT_BUILD = build/port
PORT_THREADS = 8
PORT_RTL ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/port/*.v))
PORT_SDC = constraints/tsu_port.sdc
PORT_CONFIG = flow/tsu_port/config.mk

PORT_PLATFORM = $(FLOW_HOME)/platforms/asap7
PORT_LIB_DIR = $(PORT_PLATFORM)/lib/NLDM
port_libs = $(foreach group,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              SEQ_$(1)_$(2)_nldm_220123.lib,$(PORT_LIB_DIR)/asap7sc7p5t_$(group))
PORT_MACRO_LIBS = $(PORT_LIB_DIR)/fakeram_256x64.lib $(PORT_LIB_DIR)/fakeram_256x128.lib
PORT_SLOW_LIBS = $(call port_libs,LVT,SS) $(call port_libs,SLVT,SS) $(call port_libs,RVT,SS) $(PORT_MACRO_LIBS)
PORT_LEFS = $(PORT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(PORT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PORT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PORT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PORT_PLATFORM)/lef/fakeram_256x64.lef $(PORT_PLATFORM)/lef/fakeram_256x128.lef

# Cells kept out of synthesis and repair: the platform's small and scan cells,
# flops without a scan twin or with an asynchronous control, latches, and RVT
# (present only for the instantiated clock gate and the ports' driving cell).
PORT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_R
PORT_SLVT_MAX_PCT = 25

PORT_SYNTH = $(PORT_BUILD)/synth
PORT_NETLIST = $(PORT_SYNTH)/$(PORT_TOP).v

PORT_FLOW_HOME = $(PORT_BUILD)/flow
PORT_RESULTS = $(PORT_FLOW_HOME)/results/asap7/$(PORT_TOP)/base
PORT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(PORT_CONFIG) WORK_HOME=$(CURDIR)/$(PORT_FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PORT_THREADS) DONT_USE_CELLS='$(PORT_DONT_USE)' \
	-o $(CURDIR)/$(PORT_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(PORT_RESULTS)/1_2_yosys.sdc

PORT_FLOORPLAN_DEF = $(PORT_BUILD)/$(PORT_TOP)_floorplan.def
PORT_PLACED_DEF = $(PORT_BUILD)/$(PORT_TOP)_placed.def
PORT_PLACED_NETLIST = $(PORT_BUILD)/$(PORT_TOP)_placed.v

.PHONY: synth-port floorplan-port place-port check-floorplan-port equiv-port early-port bad-inputs-port

# SYNTHESIS
synth-port: $(PORT_NETLIST)

$(PORT_NETLIST): $(PORT_RTL) $(PORT_SDC) $(PORT_CONFIG) tools/synth.tcl
	mkdir -p $(PORT_SYNTH)
	SYNTH_TOP=$(PORT_TOP) SYNTH_RTL='$(PORT_RTL)' SYNTH_PARAMS='' \
	SYNTH_SDC=$(PORT_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS='$(PORT_SLOW_LIBS)' \
	SYNTH_LEFS='$(PORT_LEFS)' SYNTH_DONT_USE='$(PORT_DONT_USE)' SYNTH_THREADS=$(PORT_THREADS) \
	SYNTH_OUT=$(PORT_SYNTH) $(SYNTHESIZE) > $(PORT_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(PORT_SYNTH)/synth.log; exit 1; }
	python3 scripts/check_vt_share.py --max-pct $(PORT_SLVT_MAX_PCT) $@

# FLOORPLAN, MACROS, PINS AND POWER GRID
floorplan-port: $(PORT_FLOORPLAN_DEF)

$(PORT_FLOORPLAN_DEF): $(PORT_NETLIST) $(PORT_CONFIG) $(wildcard flow/scripts/*.tcl)
	mkdir -p $(PORT_RESULTS)
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	rm -f $(PORT_RESULTS)/1_synth.* $(PORT_RESULTS)/2_* $(PORT_RESULTS)/3_*
	$(PORT_FLOW) floorplan
	cp $(PORT_RESULTS)/2_floorplan.def $@

# GLOBAL AND DETAILED PLACEMENT, WITH SCAN STITCHING AND THE PLACEMENT CHECKS
place-port: $(PORT_PLACED_DEF)

$(PORT_PLACED_DEF): $(PORT_FLOORPLAN_DEF)
	rm -f $(PORT_RESULTS)/3_*
	$(PORT_FLOW) place
	cp $(PORT_RESULTS)/3_place.def $@
	cp $(PORT_RESULTS)/3_place.v $(PORT_PLACED_NETLIST)
	python3 scripts/check_vt_share.py --max-pct $(PORT_SLVT_MAX_PCT) $(PORT_PLACED_NETLIST)

# FLOORPLAN AND SCAN TARGETS ON THE PLACED DESIGN
check-floorplan-port: $(PORT_PLACED_DEF)
	python3 scripts/check_floorplan.py --config $(PORT_CONFIG) \
	  --floorplan $(PORT_FLOORPLAN_DEF) --placed $(PORT_PLACED_DEF) \
	  --lef $(PORT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PORT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(PORT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PORT_PLATFORM)/lef/fakeram_256x64.lef --lef $(PORT_PLATFORM)/lef/fakeram_256x128.lef

# EQUIVALENCE OF THE PLACED NETLIST AGAINST THE RTL
equiv-port: $(PORT_PLACED_DEF)
	LIBS='$(PORT_SLOW_LIBS)' $(call EQUIV_CHECK,$(PORT_TOP),$(PORT_RTL),$(PORT_PLACED_NETLIST),$(PORT_SYNTH)/stages,$(PORT_BUILD)/equiv,)

# CONSTRAINTS AND TAPS BEFORE ROUTING
early-port: $(PORT_PLACED_DEF)
	signoff run signoff/$(PORT_TOP).toml --early $(PORT_PLACED_DEF)

# EACH OWN CHECK ON A BAD INPUT: passes only if every check fails there
bad-inputs-port: $(PORT_PLACED_DEF)
	! python3 scripts/check_vt_share.py --max-pct $(PORT_SLVT_MAX_PCT) tests/cases/slvt_heavy.v
	! python3 scripts/check_floorplan.py --config $(PORT_CONFIG) \
	  --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	  --lef $(PORT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PORT_PLATFORM)/lef/fakeram_256x64.lef --lef $(PORT_PLATFORM)/lef/fakeram_256x128.lef
	$(PNR_EXE) -exit tests/cases/port_place_checks_bad.tcl
